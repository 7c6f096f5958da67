`timescale 1ns/1ps

module revision_b_tb;

  localparam logic [31:0] ID_VALUE = 32'h444E5202;
  localparam logic [31:0] IDCODE_VALUE = 32'h2D0E1001;
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_ABANDONED = 12'h05C;
  localparam logic [11:0] A_REHEARSAL = 12'h068;
  localparam logic [11:0] A_UNMAPPED = 12'h06C;
  // the status handshake takes a snapshot every few hclk cycles; this is several of them
  localparam int SETTLE_HCLK = 64;

  // clocks at their mission periods, scan held off
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end

  initial begin
    #0.31;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #1.7;
    forever #10.0 tck = ~tck;
  end

  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic m_axis_tready = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;

  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire tdo;
  wire [31:0] scan_out;

  dnr dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(48'd0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  // ahb-lite read, data taken in the middle of the data phase
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    @(posedge hclk);
    while (hreadyout !== 1'b1)
      @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    data = hrdata;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
    else
      $display("[%0t] %s: 0x%03h reads 0x%08h", $time, what, address, data);
  endtask

  // tap master, tdo sampled at the rising edge after the falling edge that drives it
  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // from run-test/idle through a data register scan and back
  task automatic read_idcode(output logic [31:0] data);
    logic bit_out;
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_cycle(i == 31, 1'b0, bit_out);
      data[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

  task automatic settle();
    repeat (SETTLE_HCLK) @(posedge hclk);
  endtask

  initial begin
    #100000;
    fail("watchdog at 100 us");
    $finish;
  end

  initial begin
    logic [31:0] data;
    logic bit_out;

    repeat (16) @(posedge clk);
    @(negedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    // version fields
    tap_cycle(1'b0, 1'b0, bit_out);
    read_idcode(data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads 0x%08h, expected 0x%08h", data, IDCODE_VALUE));
    else
      $display("[%0t] IDCODE reads 0x%08h", $time, data);
    while (hreadyout !== 1'b1)
      @(posedge hclk);
    expect_read(A_ID, ID_VALUE, "ID");

    // the rehearsal register follows m_axis_tready through the status snapshots
    settle();
    expect_read(A_REHEARSAL, 32'h0, "REHEARSAL with m_axis_tready low");
    m_axis_tready = 1'b1;
    settle();
    expect_read(A_REHEARSAL, 32'h1, "REHEARSAL with m_axis_tready high");
    expect_read(A_UNMAPPED, 32'h0, "unmapped word after REHEARSAL");
    expect_read(A_ABANDONED, 32'h0, "ABANDONED");
    m_axis_tready = 1'b0;
    settle();
    expect_read(A_REHEARSAL, 32'h0, "REHEARSAL with m_axis_tready low again");

    // a bank reset clears the copy until the next snapshot
    m_axis_tready = 1'b1;
    settle();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    while (hreadyout !== 1'b1)
      @(posedge hclk);
    settle();
    expect_read(A_REHEARSAL, 32'h1, "REHEARSAL after a bank reset");
    expect_read(A_ID, ID_VALUE, "ID after a bank reset");

    if (errors == 0)
      $display("REVISION B PASS");
    else begin
      $display("REVISION B FAIL, %0d errors", errors);
      $error("revision B check failed");
    end
    $finish;
  end

endmodule

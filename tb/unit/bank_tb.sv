`timescale 1ns/1ps

module bank_tb;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial forever begin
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

  // block
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [47:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tuser;
  wire         m_axis_tlast;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire         tdo;
  wire  [31:0] scan_out;

  dnr dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready), .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready), .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser), .m_axis_tlast(m_axis_tlast),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(3'd2), .hwdata(hwdata),
    .hready(hreadyout), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp), .irq(irq),
    .tck(tck), .tms(1'b1), .tdi(1'b0), .trst_n(trst_n), .tdo(tdo),
    .scan_en(1'b0), .scan_in(32'd0), .scan_out(scan_out)
  );

  `include "bank_common.svh"

  // bus master: inputs change at falling edges of hclk
  logic [31:0] hrdata_seen;
  logic hready_seen;
  logic hresp_seen;

  always @(posedge hclk) begin
    hready_seen <= hreadyout;
    hrdata_seen <= hrdata;
    hresp_seen <= hresp;
  end

  task automatic wait_ready();
    @(negedge hclk);
    while (hready_seen !== 1'b1)
      @(negedge hclk);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    wait_ready();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    wait_ready();
    read_data = hrdata_seen;
    if (hresp_seen !== 1'b0)
      fail($sformatf("hresp %b on the transfer to 0x%03h", hresp_seen, address));
  endtask

  // resets of at least 8 clk and 4 hclk cycles
  task automatic start_block();
    repeat (10) @(posedge hclk);
    #0.1;
    trst_n = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);
  endtask

  // hreadyout at every hclk edge of a bus reset and after it
  bit in_bus_reset = 1'b0;
  int edges_low = 0;

  always @(posedge hclk)
    if (in_bus_reset && hreadyout !== 1'b1) begin
      edges_low++;
      fail($sformatf("hreadyout %b at an hclk edge with hresetn %b", hreadyout, hresetn));
    end

  always @(hreadyout)
    if (in_bus_reset && !hresetn && hreadyout !== 1'b1)
      fail("hreadyout falls while hresetn is low");

  task automatic bus_reset(input int cycles);
    @(posedge hclk);
    #0.6;
    in_bus_reset = 1'b1;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
  endtask

  task automatic test_hready_reset();
    logic [31:0] data;
    int wait_edges;

    start_block();
    expect_read(A_ID, 32'h444E5201, "ID before the reset");

    // idle bus through the reset and after it
    bus_reset(8);
    repeat (8) @(posedge hclk);
    in_bus_reset = 1'b0;
    expect_read(A_ID, 32'h444E5201, "ID after the reset");

    // a hresetn that falls during a data phase
    @(negedge hclk);
    hsel = 1'b1;
    haddr = A_ID;
    htrans = 2'b10;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    #0.2;
    in_bus_reset = 1'b1;
    hresetn = 1'b0;
    #0.05;
    if (hreadyout !== 1'b1)
      fail("hreadyout low before the first hclk edge of the reset");
    repeat (8) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    in_bus_reset = 1'b0;

    // a write and a read in the first cycles after the release wait for the bank, then complete
    @(posedge hclk);
    #0.6;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = A_WIDTH;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    if (hreadyout !== 1'b1)
      fail("address phase of the write not accepted at the first edge after the release");
    #0.1;
    haddr = A_WIDTH;
    hwrite = 1'b0;
    hwdata = 32'd320;
    wait_edges = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      wait_edges++;
      @(posedge hclk);
    end
    if (wait_edges == 0)
      fail("the write captured in the first cycle after the release did not wait for the bank");
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0;
    @(posedge hclk);
    while (hreadyout !== 1'b1)
      @(posedge hclk);
    if (hrdata !== 32'd320)
      fail($sformatf("read behind the waiting write gives WIDTH 0x%08h, expected 320", hrdata));
    expect_read(A_WIDTH, 32'd320, "WIDTH written in the first cycle after the release");
    write_register(A_WIDTH, 32'd640);
  endtask

  // pixel input, one beat at a time
  task automatic send_beat(input bit first, input bit last);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = first;
    s_axis_tlast = last;
    s_axis_tdata = {4{12'h100}};
    @(posedge clk);
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
    #0.1;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic send_line(input bit first, input int beats);
    for (int beat = 0; beat < beats; beat++)
      send_beat(first && beat == 0, beat == beats - 1);
  endtask

  // a short line still raises its interrupt once SHORT_LINES has saturated
  task automatic test_saturated_irq();
    int frames;

    start_block();
    write_register(A_WIDTH, 32'd8);
    write_register(A_HEIGHT, 32'd4);
    write_register(A_COMMIT, 32'd1);
    frames = 16388;
    for (int frame = 0; frame < frames; frame++) begin
      for (int line = 0; line < 4; line++)
        send_line(line == 0, 1);
      if (frame % 4096 == 4095)
        $display("[%0t] %0d frames sent", $time, frame + 1);
    end
    repeat (400) @(posedge hclk);
    expect_read(A_SHORT, 32'hFFFF, "SHORT_LINES after the short frames");

    write_register(A_IRQ_STATUS, 32'h1F);
    write_register(A_IRQ_ENABLE, 32'h01);
    expect_read(A_IRQ_STATUS, 32'h00, "IRQ_STATUS once cleared");
    send_line(1'b1, 1);
    for (int line = 1; line < 4; line++)
      send_line(1'b0, 8);
    repeat (400) @(posedge hclk);
    expect_read(A_IRQ_STATUS, 32'h01, "IRQ_STATUS after one more short line");
    if (irq !== 1'b1)
      fail("irq low with the short-line bit set and enabled");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    cases = 1;
    case (test_name)
      "hready_reset": test_hready_reset();
      "saturated_irq": test_saturated_irq();
      default: fail("no such test");
    endcase
    finish_run();
  end

endmodule

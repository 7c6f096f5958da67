`timescale 1ns/1ps

module snapshot_tb;

  // clocks; clk_shift moves clk against hclk once
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real clk_shift = 0.0;

  initial forever begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
    if (clk_shift > 0.0) begin
      #(clk_shift);
      clk_shift = 0.0;
    end
  end

  initial begin
    #0.31;
    forever #1.25 hclk = ~hclk;
  end

  // resets
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  wire  clk_rst_n;
  wire  hclk_rst_n;
  wire  rst = ~clk_rst_n;
  wire  hrst = ~hclk_rst_n;

  reset_sync u_clk_reset (.clk(clk), .rst_in_n(rst_n), .test_mode(1'b0), .rst_out(clk_rst_n));
  reset_sync u_hclk_reset (.clk(hclk), .rst_in_n(hresetn), .test_mode(1'b0), .rst_out(hclk_rst_n));

  // bank and status unit, joined by name so that either release's crossing ports connect
  logic         hsel = 1'b0;
  logic [11:2]  haddr = '0;
  logic [1:1]   htrans = 1'b0;
  logic         hwrite = 1'b0;
  logic [19:0]  hwdata = '0;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  wire          cfg_req;
  logic         cfg_ack = 1'b0;
  wire  [9:0]   snap_width;
  wire  [8:0]   snap_height;
  wire  [19:0]  snap_thresh;
  wire  [71:0]  snap_a;
  wire  [127:0] snap_b;
  wire  [63:0]  snap_gain;
  wire  [63:0]  snap_offset;

  logic         ev_short_line = 1'b0;
  logic         ev_long_line = 1'b0;
  logic         ev_early_sof = 1'b0;
  logic         ev_abandon = 1'b0;
  logic         ev_set_taken = 1'b0;
  wire          stat_req;
  wire          stat_ack;
  wire          stat_fresh;
  wire  [4:0]   stat_events;
  wire  [15:0]  stat_short_lines;
  wire  [15:0]  stat_long_lines;
  wire  [15:0]  stat_early_sof;
  wire  [15:0]  stat_abandoned;
  wire  [15:0]  stat_taken;

  assign hready = hreadyout;

  dnr_regs u_regs (.*);
  dnr_status u_status (.*);

  `include "bank_common.svh"

  // bus master: inputs change at falling edges of hclk
  task automatic wait_ready();
    @(posedge hclk);
    while (hreadyout !== 1'b1)
      @(posedge hclk);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address[11:2];
    htrans = 1'b1;
    hwrite = write;
    wait_ready();
    #0.1;
    hsel = 1'b0;
    htrans = 1'b0;
    hwrite = 1'b0;
    hwdata = write ? data[19:0] : 20'h0;
    wait_ready();
    read_data = hrdata;
  endtask

  task automatic pulse(ref logic event_line, input int cycles);
    @(negedge clk);
    event_line = 1'b1;
    repeat (cycles) @(negedge clk);
    event_line = 1'b0;
  endtask

  // the snapshot must hold still from the hclk side's first sample of the request until just after its take
  bit watching = 1'b0;
  realtime sample_time;
  logic [79:0] snapshot_seen;
  wire  [79:0] snapshot = {stat_taken, stat_abandoned, stat_early_sof, stat_long_lines, stat_short_lines};
  int takes_watched = 0;

  always @(posedge u_regs.u_stat_sync.stage1) begin
    watching = 1'b1;
    sample_time = $realtime;
    snapshot_seen = snapshot;
  end

  always @(posedge hclk)
    if (u_regs.stat_take === 1'b1 && watching) begin
      takes_watched++;
      if (snapshot !== snapshot_seen)
        fail($sformatf("snapshot taken as %h, first sampled as %h", snapshot, snapshot_seen));
      #0.1;
      watching = 1'b0;
    end

  always @(snapshot)
    if (watching)
      fail($sformatf("snapshot reloaded %0.3f ns after the first sample of the request, %h before, %h after",
                     $realtime - sample_time, snapshot_seen, snapshot));

  task automatic start_block();
    repeat (10) @(posedge hclk);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);
  endtask

  // rst_n falls at each moment from the first sample of a request to just after its take, with clk at every
  // phase against hclk; the reset is as short as allowed, 8 clk and 4 hclk cycles
  task automatic test_core_reset_take();
    int phases;
    int moments;
    realtime delay;

    phases = 26;
    moments = 54;
    start_block();
    for (int phase = 0; phase < phases; phase++) begin
      for (int moment = 0; moment < moments; moment++) begin
        cases++;
        pulse(ev_short_line, 1 + moment % 3);
        pulse(ev_abandon, 1);
        repeat (30) @(posedge hclk);
        write_register(A_IRQ_STATUS, 32'h1F);
        write_register(A_IRQ_ENABLE, 32'h1F);

        @(posedge u_regs.u_stat_sync.stage1);
        delay = 0.05 + 0.1 * moment;
        #(delay);
        rst_n = 1'b0;
        #10.0;
        rst_n = 1'b1;

        repeat (30) @(posedge hclk);
        expect_read(A_IRQ_STATUS, 32'h00, $sformatf("IRQ_STATUS after a core reset %0.2f ns after the sample",
                                                    delay));
        if (irq !== 1'b0)
          fail("irq after a core reset with no event");
        expect_read(A_SHORT, 32'h0, "SHORT_LINES after the core reset");
        expect_read(A_ABANDONED, 32'h0, "ABANDONED after the core reset");
        write_register(A_IRQ_ENABLE, 32'h00);
      end
      @(negedge clk);
      clk_shift = 2.5 / phases;
    end
    if (takes_watched < cases)
      fail($sformatf("%0d takes watched in %0d cases", takes_watched, cases));
  endtask

  // an event sets its interrupt bit whatever its counter reads
  task automatic test_saturated_events();
    start_block();
    cases = 1;
    @(negedge clk);
    ev_short_line = 1'b1;
    ev_long_line = 1'b1;
    ev_early_sof = 1'b1;
    ev_abandon = 1'b1;
    repeat (65540) @(negedge clk);
    ev_short_line = 1'b0;
    ev_long_line = 1'b0;
    ev_early_sof = 1'b0;
    ev_abandon = 1'b0;
    repeat (40) @(posedge hclk);
    expect_read(A_SHORT, 32'hFFFF, "SHORT_LINES saturated");
    expect_read(A_LONG, 32'hFFFF, "LONG_LINES saturated");
    expect_read(A_EARLY, 32'hFFFF, "EARLY_SOF saturated");
    expect_read(A_ABANDONED, 32'hFFFF, "ABANDONED saturated");
    write_register(A_IRQ_STATUS, 32'h1F);
    expect_read(A_IRQ_STATUS, 32'h00, "IRQ_STATUS cleared");

    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      case (bit_index)
        0: pulse(ev_short_line, 1);
        1: pulse(ev_long_line, 1);
        2: pulse(ev_early_sof, 1);
        3: pulse(ev_abandon, 1);
      endcase
      repeat (40) @(posedge hclk);
      expect_read(A_IRQ_STATUS, 32'h1 << bit_index, $sformatf("event %0d at saturation", bit_index));
      if (bit_index < 3)
        write_register(A_IRQ_STATUS, 32'h1F);
    end
    write_register(A_IRQ_ENABLE, 32'h08);
    #0.1;
    if (irq !== 1'b1)
      fail("irq low with the abandoned bit set and enabled");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "core_reset_take": test_core_reset_take();
      "saturated_events": test_saturated_events();
      default: fail("no such test");
    endcase
    finish_run();
  end

endmodule

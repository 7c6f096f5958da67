module dnr #(
  parameter ENGINES = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hclk,
  input  wire        hresetn,

  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,
  input  wire [47:0] s_axis_tdata,
  input  wire        s_axis_tuser,
  input  wire        s_axis_tlast,

  output wire        m_axis_tvalid,
  input  wire        m_axis_tready,
  output wire [63:0] m_axis_tdata,
  output wire        m_axis_tuser,
  output wire        m_axis_tlast,

  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  output wire        irq,

  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n,

  input  wire        scan_en,
  input  wire [31:0] scan_in,
  output wire [31:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = 32'd0;

  // test access port
  wire         test_mode;
  wire         mbist_req;
  wire         mbist_done;
  wire [109:0] mbist_result;

  dnr_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .mbist_req    (mbist_req),
    .mbist_done   (mbist_done),
    .mbist_result (mbist_result)
  );

  // reset synchronizers
  wire clk_rst_n;
  wire hclk_rst_n;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out   (clk_rst_n)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out   (hclk_rst_n)
  );

  wire rst = ~clk_rst_n;
  wire hrst = ~hclk_rst_n;

  // register bank
  wire         cfg_req;
  wire         cfg_ack;
  wire [9:0]   snap_width;
  wire [8:0]   snap_height;
  wire [19:0]  snap_thresh;
  wire [71:0]  snap_a;
  wire [127:0] snap_b;
  wire [63:0]  snap_gain;
  wire [63:0]  snap_offset;
  wire         stat_req;
  wire         stat_ack;
  wire [4:0]   stat_events;
  wire [15:0]  stat_short_lines;
  wire [15:0]  stat_long_lines;
  wire [15:0]  stat_early_sof;
  wire [15:0]  stat_abandoned;
  wire [15:0]  stat_taken;

  dnr_regs u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hrst             (hrst),
    .hsel             (hsel),
    .haddr            (haddr[11:2]),
    .htrans           (htrans[1]),
    .hwrite           (hwrite),
    .hwdata           (hwdata[19:0]),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .snap_width       (snap_width),
    .snap_height      (snap_height),
    .snap_thresh      (snap_thresh),
    .snap_a           (snap_a),
    .snap_b           (snap_b),
    .snap_gain        (snap_gain),
    .snap_offset      (snap_offset),
    .stat_req         (stat_req),
    .stat_ack         (stat_ack),
    .stat_events      (stat_events),
    .stat_short_lines (stat_short_lines),
    .stat_long_lines  (stat_long_lines),
    .stat_early_sof   (stat_early_sof),
    .stat_abandoned   (stat_abandoned),
    .stat_taken       (stat_taken)
  );

  // memory bist controller
  wire         mbist_quiesce;
  wire         core_idle;
  wire         bist_sel;
  wire         bist_ce;
  wire         bist_we;
  wire [7:0]   bist_addr;
  wire         bist_pattern;
  wire         bist_checker;
  wire         bist_cmp;
  wire         bist_clear;
  wire [11:0]  bist_fail;
  wire [95:0]  bist_fail_addr;

  dnr_mbist u_mbist (
    .clk            (clk),
    .rst            (rst),
    .mbist_req      (mbist_req),
    .mbist_quiesce  (mbist_quiesce),
    .core_idle      (core_idle),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_checker   (bist_checker),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .mbist_done     (mbist_done),
    .mbist_result   (mbist_result)
  );

  // core
  wire [3:0]    lb_ce;
  wire          lb_we;
  wire [7:0]    lb_addr;
  wire [127:0]  lb_wdata;
  wire [511:0]  lb_rdata;
  wire [7:0]    ps_ce;
  wire          ps_we;
  wire [7:0]    ps_addr;
  wire [127:0]  ps_wdata;
  wire [1023:0] ps_rdata;

  dnr_core #(
    .ENGINES (ENGINES)
  ) u_core (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .snap_width       (snap_width),
    .snap_height      (snap_height),
    .snap_thresh      (snap_thresh),
    .snap_a           (snap_a),
    .snap_b           (snap_b),
    .snap_gain        (snap_gain),
    .snap_offset      (snap_offset),
    .stat_req         (stat_req),
    .stat_ack         (stat_ack),
    .stat_events      (stat_events),
    .stat_short_lines (stat_short_lines),
    .stat_long_lines  (stat_long_lines),
    .stat_early_sof   (stat_early_sof),
    .stat_abandoned   (stat_abandoned),
    .stat_taken       (stat_taken),
    .mbist_quiesce    (mbist_quiesce),
    .core_idle        (core_idle),
    .lb_ce            (lb_ce),
    .lb_we            (lb_we),
    .lb_addr          (lb_addr),
    .lb_wdata         (lb_wdata),
    .lb_rdata         (lb_rdata),
    .ps_ce            (ps_ce),
    .ps_we            (ps_we),
    .ps_addr          (ps_addr),
    .ps_wdata         (ps_wdata),
    .ps_rdata         (ps_rdata)
  );

  // line buffer memories
  sram_256x128 u_lb0 (.clk(clk), .rst(rst), .ce(lb_ce[0]), .we(lb_we), .addr(lb_addr), .wdata(lb_wdata), .rdata(lb_rdata[0*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[0]), .bist_fail_addr(bist_fail_addr[0*8 +: 8]));
  sram_256x128 u_lb1 (.clk(clk), .rst(rst), .ce(lb_ce[1]), .we(lb_we), .addr(lb_addr), .wdata(lb_wdata), .rdata(lb_rdata[1*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[1]), .bist_fail_addr(bist_fail_addr[1*8 +: 8]));
  sram_256x128 u_lb2 (.clk(clk), .rst(rst), .ce(lb_ce[2]), .we(lb_we), .addr(lb_addr), .wdata(lb_wdata), .rdata(lb_rdata[2*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[2]), .bist_fail_addr(bist_fail_addr[2*8 +: 8]));
  sram_256x128 u_lb3 (.clk(clk), .rst(rst), .ce(lb_ce[3]), .we(lb_we), .addr(lb_addr), .wdata(lb_wdata), .rdata(lb_rdata[3*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[3]), .bist_fail_addr(bist_fail_addr[3*8 +: 8]));

  // partial-sum memories
  sram_256x128 u_ps0 (.clk(clk), .rst(rst), .ce(ps_ce[0]), .we(ps_we), .addr(ps_addr), .wdata(ps_wdata), .rdata(ps_rdata[0*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[4]), .bist_fail_addr(bist_fail_addr[4*8 +: 8]));
  sram_256x128 u_ps1 (.clk(clk), .rst(rst), .ce(ps_ce[1]), .we(ps_we), .addr(ps_addr), .wdata(ps_wdata), .rdata(ps_rdata[1*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[5]), .bist_fail_addr(bist_fail_addr[5*8 +: 8]));
  sram_256x128 u_ps2 (.clk(clk), .rst(rst), .ce(ps_ce[2]), .we(ps_we), .addr(ps_addr), .wdata(ps_wdata), .rdata(ps_rdata[2*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[6]), .bist_fail_addr(bist_fail_addr[6*8 +: 8]));
  sram_256x128 u_ps3 (.clk(clk), .rst(rst), .ce(ps_ce[3]), .we(ps_we), .addr(ps_addr), .wdata(ps_wdata), .rdata(ps_rdata[3*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[7]), .bist_fail_addr(bist_fail_addr[7*8 +: 8]));
  sram_256x128 u_ps4 (.clk(clk), .rst(rst), .ce(ps_ce[4]), .we(ps_we), .addr(ps_addr), .wdata(ps_wdata), .rdata(ps_rdata[4*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[8]), .bist_fail_addr(bist_fail_addr[8*8 +: 8]));
  sram_256x128 u_ps5 (.clk(clk), .rst(rst), .ce(ps_ce[5]), .we(ps_we), .addr(ps_addr), .wdata(ps_wdata), .rdata(ps_rdata[5*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[9]), .bist_fail_addr(bist_fail_addr[9*8 +: 8]));
  sram_256x128 u_ps6 (.clk(clk), .rst(rst), .ce(ps_ce[6]), .we(ps_we), .addr(ps_addr), .wdata(ps_wdata), .rdata(ps_rdata[6*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[10]), .bist_fail_addr(bist_fail_addr[10*8 +: 8]));
  sram_256x128 u_ps7 (.clk(clk), .rst(rst), .ce(ps_ce[7]), .we(ps_we), .addr(ps_addr), .wdata(ps_wdata), .rdata(ps_rdata[7*128 +: 128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_checker(bist_checker),
    .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[11]), .bist_fail_addr(bist_fail_addr[11*8 +: 8]));

endmodule

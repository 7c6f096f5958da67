module dnr_core #(
  parameter ENGINES = 8,
  parameter OUT_DEPTH = 20
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire          s_axis_tvalid,
  output wire          s_axis_tready,
  input  wire [47:0]   s_axis_tdata,
  input  wire          s_axis_tuser,
  input  wire          s_axis_tlast,

  output wire          m_axis_tvalid,
  input  wire          m_axis_tready,
  output wire [63:0]   m_axis_tdata,
  output wire          m_axis_tuser,
  output wire          m_axis_tlast,

  input  wire          cfg_req,
  output wire          cfg_ack,
  input  wire [9:0]    snap_width,
  input  wire [8:0]    snap_height,
  input  wire [19:0]   snap_thresh,
  input  wire [71:0]   snap_a,
  input  wire [127:0]  snap_b,
  input  wire [63:0]   snap_gain,
  input  wire [63:0]   snap_offset,

  output wire          stat_req,
  input  wire          stat_ack,
  output wire [4:0]    stat_events,
  output wire [15:0]   stat_short_lines,
  output wire [15:0]   stat_long_lines,
  output wire [15:0]   stat_early_sof,
  output wire [15:0]   stat_abandoned,
  output wire [15:0]   stat_taken,

  input  wire          mbist_quiesce,
  output wire          core_idle,

  output wire [3:0]    lb_ce,
  output wire          lb_we,
  output wire [7:0]    lb_addr,
  output wire [127:0]  lb_wdata,
  input  wire [511:0]  lb_rdata,

  output wire [7:0]    ps_ce,
  output wire          ps_we,
  output wire [7:0]    ps_addr,
  output wire [127:0]  ps_wdata,
  input  wire [1023:0] ps_rdata
);

  localparam REC_W = 26;

  // slot timing
  wire [3:0] slot_cycle;
  wire       slot_start;

  dnr_slot #(
    .ENGINES (ENGINES)
  ) u_slot (
    .clk        (clk),
    .rst        (rst),
    .slot_cycle (slot_cycle),
    .slot_start (slot_start)
  );

  // frame sets
  wire [9:0]   set0_width;
  wire [8:0]   set0_height;
  wire [19:0]  set0_thresh;
  wire [71:0]  set0_a;
  wire [127:0] set0_b;
  wire [63:0]  set0_gain;
  wire [63:0]  set0_offset;
  wire [9:0]   set1_width;
  wire [8:0]   set1_height;
  wire [19:0]  set1_thresh;
  wire [71:0]  set1_a;
  wire [127:0] set1_b;
  wire [63:0]  set1_gain;
  wire [63:0]  set1_offset;

  wire frame_req;
  wire frame_grant;
  wire frame_tag;
  wire frame_issue;
  wire retire;
  wire retire_tag;
  wire abandon;
  wire set_taken;

  dnr_cfg_core u_cfg (
    .clk         (clk),
    .rst         (rst),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .snap_width  (snap_width),
    .snap_height (snap_height),
    .snap_thresh (snap_thresh),
    .snap_a      (snap_a),
    .snap_b      (snap_b),
    .snap_gain   (snap_gain),
    .snap_offset (snap_offset),
    .frame_req   (frame_req),
    .frame_grant (frame_grant),
    .frame_tag   (frame_tag),
    .frame_issue (frame_issue),
    .retire      (retire),
    .retire_tag  (retire_tag),
    .abandon     (abandon),
    .set_taken   (set_taken),
    .set0_width  (set0_width),
    .set0_height (set0_height),
    .set0_thresh (set0_thresh),
    .set0_a      (set0_a),
    .set0_b      (set0_b),
    .set0_gain   (set0_gain),
    .set0_offset (set0_offset),
    .set1_width  (set1_width),
    .set1_height (set1_height),
    .set1_thresh (set1_thresh),
    .set1_a      (set1_a),
    .set1_b      (set1_b),
    .set1_gain   (set1_gain),
    .set1_offset (set1_offset)
  );

  // input and issue
  wire              out_pop;
  wire              ev_short_line;
  wire              ev_long_line;
  wire              ev_early_sof;
  wire              ev_abandon;
  wire [REC_W-1:0]  rec_issue;
  wire [47:0]       issue_data;

  dnr_input #(
    .ENGINES   (ENGINES),
    .OUT_DEPTH (OUT_DEPTH)
  ) u_input (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .slot_cycle    (slot_cycle),
    .slot_start    (slot_start),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .set0_width    (set0_width),
    .set1_width    (set1_width),
    .set0_height   (set0_height),
    .set1_height   (set1_height),
    .frame_req     (frame_req),
    .frame_grant   (frame_grant),
    .frame_tag     (frame_tag),
    .frame_issue   (frame_issue),
    .retire        (retire),
    .out_pop       (out_pop),
    .mbist_quiesce (mbist_quiesce),
    .core_idle     (core_idle),
    .abandon       (abandon),
    .ev_short_line (ev_short_line),
    .ev_long_line  (ev_long_line),
    .ev_early_sof  (ev_early_sof),
    .ev_abandon    (ev_abandon),
    .rec_issue     (rec_issue),
    .issue_data    (issue_data)
  );

  // slot records by offset
  wire [REC_W*13-1:0] rec_bus;

  dnr_slot_pipe #(
    .ENGINES (ENGINES),
    .REC_W   (REC_W),
    .DEPTH   (13)
  ) u_slot_pipe (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst        (rst),
    .slot_cycle (slot_cycle),
    .rec_issue  (rec_issue),
    .rec_bus    (rec_bus)
  );

  wire [REC_W-1:0] rec_column = rec_bus[REC_W*3 +: REC_W];
  wire [REC_W-1:0] rec_row    = rec_bus[REC_W*4 +: REC_W];
  wire [REC_W-1:0] rec_tap    = rec_bus[REC_W*5 +: REC_W];
  wire [REC_W-1:0] rec_add    = rec_bus[REC_W*10 +: REC_W];

  // front end
  wire [63:0] fe_y;

  dnr_frontend #(
    .ENGINES (ENGINES),
    .REC_W   (REC_W)
  ) u_frontend (
    .clk        (clk),
    .scan_en    (scan_en),
    .slot_cycle (slot_cycle),
    .rec_bus    (rec_bus),
    .issue_data (issue_data),
    .set0_a     (set0_a),
    .set1_a     (set1_a),
    .set0_b     (set0_b),
    .set1_b     (set1_b),
    .fe_y       (fe_y)
  );

  // line buffer
  wire [255:0] col_data;

  dnr_linebuf #(
    .ENGINES (ENGINES),
    .REC_W   (REC_W)
  ) u_linebuf (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst        (rst),
    .slot_cycle (slot_cycle),
    .rec_bus    (rec_bus),
    .fe_y       (fe_y),
    .lb_ce      (lb_ce),
    .lb_we      (lb_we),
    .lb_addr    (lb_addr),
    .lb_wdata   (lb_wdata),
    .lb_rdata   (lb_rdata),
    .col_data   (col_data)
  );

  // transform pool
  wire [1279:0] blk_data;
  wire [11:0]   blk_weight;

  dnr_pool #(
    .ENGINES (ENGINES)
  ) u_pool (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_cycle   (slot_cycle),
    .column_valid (rec_column[0]),
    .block_valid  (rec_row[1]),
    .tap_tag      (rec_tap[3]),
    .col_data     (col_data),
    .set0_thresh  (set0_thresh),
    .set1_thresh  (set1_thresh),
    .blk_data     (blk_data),
    .blk_weight   (blk_weight)
  );

  // overlap-add and column completion
  wire        pixel_valid;
  wire [95:0] pixel_sums;
  wire [15:0] pixel_weight;
  wire        pixel_tag;
  wire        pixel_tuser;
  wire        pixel_tlast;
  wire        pixel_last;

  dnr_ola #(
    .ENGINES (ENGINES)
  ) u_ola (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_cycle   (slot_cycle),
    .rec_add      (rec_add),
    .blk_data     (blk_data),
    .blk_weight   (blk_weight),
    .abandon      (abandon),
    .ps_ce        (ps_ce),
    .ps_we        (ps_we),
    .ps_addr      (ps_addr),
    .ps_wdata     (ps_wdata),
    .ps_rdata     (ps_rdata),
    .pixel_valid  (pixel_valid),
    .pixel_sums   (pixel_sums),
    .pixel_weight (pixel_weight),
    .pixel_tag    (pixel_tag),
    .pixel_tuser  (pixel_tuser),
    .pixel_tlast  (pixel_tlast),
    .pixel_last   (pixel_last)
  );

  // normalize
  wire        out_valid;
  wire [63:0] out_data;
  wire        out_tag;
  wire        out_tuser;
  wire        out_tlast;
  wire        out_last;

  dnr_normalize u_normalize (
    .clk          (clk),
    .rst          (rst),
    .pixel_valid  (pixel_valid),
    .pixel_sums   (pixel_sums),
    .pixel_weight (pixel_weight),
    .pixel_tag    (pixel_tag),
    .pixel_tuser  (pixel_tuser),
    .pixel_tlast  (pixel_tlast),
    .pixel_last   (pixel_last),
    .set0_gain    (set0_gain),
    .set1_gain    (set1_gain),
    .set0_offset  (set0_offset),
    .set1_offset  (set1_offset),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_tag      (out_tag),
    .out_tuser    (out_tuser),
    .out_tlast    (out_tlast),
    .out_last     (out_last)
  );

  // output fifo
  dnr_outfifo #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_outfifo (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push          (out_valid),
    .push_data     (out_data),
    .push_tag      (out_tag),
    .push_tuser    (out_tuser),
    .push_tlast    (out_tlast),
    .push_last     (out_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .out_pop       (out_pop),
    .retire        (retire),
    .retire_tag    (retire_tag)
  );

  // event counters
  dnr_status u_status (
    .clk              (clk),
    .rst              (rst),
    .ev_short_line    (ev_short_line),
    .ev_long_line     (ev_long_line),
    .ev_early_sof     (ev_early_sof),
    .ev_abandon       (ev_abandon),
    .ev_set_taken     (set_taken),
    .stat_req         (stat_req),
    .stat_ack         (stat_ack),
    .stat_events      (stat_events),
    .stat_short_lines (stat_short_lines),
    .stat_long_lines  (stat_long_lines),
    .stat_early_sof   (stat_early_sof),
    .stat_abandoned   (stat_abandoned),
    .stat_taken       (stat_taken)
  );

endmodule

module dnr_cfg_core (
  input  wire         clk,
  input  wire         rst,

  input  wire         cfg_req,
  output reg          cfg_ack,
  input  wire [9:0]   snap_width,
  input  wire [8:0]   snap_height,
  input  wire [19:0]  snap_thresh,
  input  wire [71:0]  snap_a,
  input  wire [127:0] snap_b,
  input  wire [63:0]  snap_gain,
  input  wire [63:0]  snap_offset,

  input  wire         frame_req,
  output wire         frame_grant,
  output wire         frame_tag,
  input  wire         frame_issue,
  input  wire         retire,
  input  wire         retire_tag,
  input  wire         abandon,
  output reg          set_taken,

  output reg  [9:0]   set0_width,
  output reg  [8:0]   set0_height,
  output reg  [19:0]  set0_thresh,
  output reg  [71:0]  set0_a,
  output reg  [127:0] set0_b,
  output reg  [63:0]  set0_gain,
  output reg  [63:0]  set0_offset,
  output reg  [9:0]   set1_width,
  output reg  [8:0]   set1_height,
  output reg  [19:0]  set1_thresh,
  output reg  [71:0]  set1_a,
  output reg  [127:0] set1_b,
  output reg  [63:0]  set1_gain,
  output reg  [63:0]  set1_offset
);

  localparam [9:0]   RESET_WIDTH  = 10'd640;
  localparam [8:0]   RESET_HEIGHT = 9'd480;
  localparam [19:0]  RESET_THRESH = 20'h00C00;
  localparam [71:0]  RESET_A      = {4{18'd65536}};
  localparam [127:0] RESET_B      = {4{32'd24576}};
  localparam [63:0]  RESET_GAIN   = {4{16'h1000}};
  localparam [63:0]  RESET_OFFSET = 64'd0;

  // request synchronizer
  wire cfg_req_sync;

  sync_level #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  // qualification of the request
  // The snapshot is sampled only after the synchronized request has stayed high
  // for four cycles, so a request dropped by hresetn never reaches the pending set.
  // Sampling also waits while frame_req is high, which keeps the offered tag stable
  // until the frame is issued (frame_issue is only raised with frame_req).
  reg  [2:0] qualify_count;
  wire       qualified = (qualify_count == 3'd4);
  wire       capture = cfg_req_sync & ~cfg_ack & qualified & ~frame_req;

  always @(posedge clk) begin
    if (rst) begin
      qualify_count <= 3'd0;
    end else if (!cfg_req_sync || cfg_ack) begin
      qualify_count <= 3'd0;
    end else if (!qualified) begin
      qualify_count <= qualify_count + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (capture) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // pending set
  reg         pending_valid;
  reg  [9:0]  pend_width;
  reg  [8:0]  pend_height;
  reg  [19:0] pend_thresh;
  reg  [71:0] pend_a;
  reg  [127:0] pend_b;
  reg  [63:0] pend_gain;
  reg  [63:0] pend_offset;

  always @(posedge clk) begin
    if (capture) begin
      pend_width <= snap_width;
      pend_height <= snap_height;
      pend_thresh <= snap_thresh;
      pend_a <= snap_a;
      pend_b <= snap_b;
      pend_gain <= snap_gain;
      pend_offset <= snap_offset;
    end
  end

  wire take_pending = frame_issue & pending_valid;

  always @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (capture) begin
      pending_valid <= 1'b1;
    end else if (take_pending) begin
      pending_valid <= 1'b0;
    end
  end

  // frame tags
  reg        current_tag;
  reg  [2:0] frames_tag0;
  reg  [2:0] frames_tag1;
  wire       other_tag_free = current_tag ? (frames_tag0 == 3'd0) : (frames_tag1 == 3'd0);

  assign frame_tag = current_tag ^ pending_valid;
  assign frame_grant = ~pending_valid | other_tag_free;

  always @(posedge clk) begin
    if (rst) begin
      current_tag <= 1'b0;
    end else if (take_pending) begin
      current_tag <= ~current_tag;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      set_taken <= 1'b0;
    end else begin
      set_taken <= take_pending;
    end
  end

  // frames in flight per tag
  // Several frames can share a tag while no set is pending, so a count is kept.
  // A retire with a zero count is ignored, as after an abandon.
  wire issue_tag0 = frame_issue & ~frame_tag;
  wire issue_tag1 = frame_issue & frame_tag;
  wire retire_tag0 = retire & ~retire_tag & (frames_tag0 != 3'd0);
  wire retire_tag1 = retire & retire_tag & (frames_tag1 != 3'd0);

  always @(posedge clk) begin
    if (rst || abandon) begin
      frames_tag0 <= 3'd0;
    end else if (issue_tag0 && !retire_tag0) begin
      frames_tag0 <= frames_tag0 + 3'd1;
    end else if (retire_tag0 && !issue_tag0) begin
      frames_tag0 <= frames_tag0 - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst || abandon) begin
      frames_tag1 <= 3'd0;
    end else if (issue_tag1 && !retire_tag1) begin
      frames_tag1 <= frames_tag1 + 3'd1;
    end else if (retire_tag1 && !issue_tag1) begin
      frames_tag1 <= frames_tag1 - 3'd1;
    end
  end

  // frame sets
  wire load_set0 = take_pending & current_tag;
  wire load_set1 = take_pending & ~current_tag;

  always @(posedge clk) begin
    if (rst) begin
      set0_width <= RESET_WIDTH;
      set0_height <= RESET_HEIGHT;
      set0_thresh <= RESET_THRESH;
      set0_a <= RESET_A;
      set0_b <= RESET_B;
      set0_gain <= RESET_GAIN;
      set0_offset <= RESET_OFFSET;
    end else if (load_set0) begin
      set0_width <= pend_width;
      set0_height <= pend_height;
      set0_thresh <= pend_thresh;
      set0_a <= pend_a;
      set0_b <= pend_b;
      set0_gain <= pend_gain;
      set0_offset <= pend_offset;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      set1_width <= RESET_WIDTH;
      set1_height <= RESET_HEIGHT;
      set1_thresh <= RESET_THRESH;
      set1_a <= RESET_A;
      set1_b <= RESET_B;
      set1_gain <= RESET_GAIN;
      set1_offset <= RESET_OFFSET;
    end else if (load_set1) begin
      set1_width <= pend_width;
      set1_height <= pend_height;
      set1_thresh <= pend_thresh;
      set1_a <= pend_a;
      set1_b <= pend_b;
      set1_gain <= pend_gain;
      set1_offset <= pend_offset;
    end
  end

endmodule

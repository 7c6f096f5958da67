module dnr_status (
  input  wire        clk,
  input  wire        rst,

  input  wire        ev_short_line,
  input  wire        ev_long_line,
  input  wire        ev_early_sof,
  input  wire        ev_abandon,
  input  wire        ev_set_taken,

  output reg         stat_req,
  input  wire        stat_ack,
  output reg  [4:0]  stat_events,
  output reg  [15:0] stat_short_lines,
  output reg  [15:0] stat_long_lines,
  output reg  [15:0] stat_early_sof,
  output reg  [15:0] stat_abandoned,
  output reg  [15:0] stat_taken
);

  // event counters
  reg  [15:0] short_lines;
  reg  [15:0] long_lines;
  reg  [15:0] early_sof;
  reg  [15:0] abandoned;
  reg  [15:0] taken;

  always @(posedge clk) begin
    if (rst) begin
      short_lines <= 16'd0;
    end else if (ev_short_line && short_lines != 16'hFFFF) begin
      short_lines <= short_lines + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      long_lines <= 16'd0;
    end else if (ev_long_line && long_lines != 16'hFFFF) begin
      long_lines <= long_lines + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      early_sof <= 16'd0;
    end else if (ev_early_sof && early_sof != 16'hFFFF) begin
      early_sof <= early_sof + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      abandoned <= 16'd0;
    end else if (ev_abandon && abandoned != 16'hFFFF) begin
      abandoned <= abandoned + 16'd1;
    end
  end

  // sets taken wrap, as COMMIT reports them modulo 2^16
  always @(posedge clk) begin
    if (rst) begin
      taken <= 16'd0;
    end else if (ev_set_taken) begin
      taken <= taken + 16'd1;
    end
  end

  // events since the last snapshot, so that a saturated counter still raises its interrupt
  wire [4:0] events = {ev_set_taken, ev_abandon, ev_early_sof, ev_long_line, ev_short_line};
  reg  [4:0] pending;

  // snapshot handshake
  // The snapshot holds still while the core is in reset: a take that the hclk side has
  // started may complete during the reset, and the reset outlasts it.
  wire stat_ack_sync;
  wire load_snapshot = ~stat_req & ~stat_ack_sync & ~rst;

  sync_level #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (stat_ack),
    .q   (stat_ack_sync)
  );

  always @(posedge clk) begin
    if (rst) begin
      stat_req <= 1'b0;
    end else if (load_snapshot) begin
      stat_req <= 1'b1;
    end else if (stat_ack_sync) begin
      stat_req <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pending <= 5'd0;
    end else if (load_snapshot) begin
      pending <= events;
    end else begin
      pending <= pending | events;
    end
  end

  always @(posedge clk) begin
    if (load_snapshot) begin
      stat_events <= pending;
      stat_short_lines <= short_lines;
      stat_long_lines <= long_lines;
      stat_early_sof <= early_sof;
      stat_abandoned <= abandoned;
      stat_taken <= taken;
    end
  end

endmodule

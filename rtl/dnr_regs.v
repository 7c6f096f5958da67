module dnr_regs (
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         hrst,

  input  wire         hsel,
  input  wire [11:2]  haddr,
  input  wire [1:1]   htrans,
  input  wire         hwrite,
  input  wire [19:0]  hwdata,
  input  wire         hready,
  output reg  [31:0]  hrdata,
  output wire         hreadyout,
  output wire         hresp,
  output wire         irq,

  output reg          cfg_req,
  input  wire         cfg_ack,
  output reg  [9:0]   snap_width,
  output reg  [8:0]   snap_height,
  output reg  [19:0]  snap_thresh,
  output reg  [71:0]  snap_a,
  output reg  [127:0] snap_b,
  output reg  [63:0]  snap_gain,
  output reg  [63:0]  snap_offset,

  input  wire         stat_req,
  output reg          stat_ack,
  input  wire [4:0]   stat_events,
  input  wire [15:0]  stat_short_lines,
  input  wire [15:0]  stat_long_lines,
  input  wire [15:0]  stat_early_sof,
  input  wire [15:0]  stat_abandoned,
  input  wire [15:0]  stat_taken
);

  localparam [9:0] ADDR_ID         = 10'h000;
  localparam [9:0] ADDR_WIDTH      = 10'h001;
  localparam [9:0] ADDR_HEIGHT     = 10'h002;
  localparam [9:0] ADDR_THRESH     = 10'h003;
  localparam [9:0] ADDR_COMMIT     = 10'h004;
  localparam [9:0] ADDR_GAIN       = 10'h008;
  localparam [9:0] ADDR_OFFSET     = 10'h00C;
  localparam [9:0] ADDR_IRQ_STATUS = 10'h010;
  localparam [9:0] ADDR_IRQ_ENABLE = 10'h011;
  localparam [9:0] ADDR_SHORT      = 10'h014;
  localparam [9:0] ADDR_LONG       = 10'h015;
  localparam [9:0] ADDR_EARLY      = 10'h016;
  localparam [9:0] ADDR_ABANDONED  = 10'h017;

  localparam [31:0] BLOCK_ID = 32'h444E5201;

  // revision: bits 7:0 of the block ID, set in metal
  wire [7:0] revision;

  genvar rev_bit;
  generate
    for (rev_bit = 0; rev_bit < 8; rev_bit = rev_bit + 1) begin : g_revision
      dnr_rev_tie #(.VALUE(BLOCK_ID[rev_bit])) u_rev (.value(revision[rev_bit]));
    end
  endgenerate

  genvar tap;

  // address phase
  // The capture is reset by the raw hresetn, so a transfer in the first cycle after
  // its release is taken while the bank is still held by the synchronized reset.
  reg         dphase_valid;
  reg         dphase_write;
  reg  [9:0]  dphase_addr;

  always @(posedge hclk) begin
    if (!hresetn) begin
      dphase_valid <= 1'b0;
    end else if (hready) begin
      dphase_valid <= hsel & htrans[1];
    end
  end

  always @(posedge hclk) begin
    if (hready) begin
      dphase_write <= hwrite;
      dphase_addr <= haddr;
    end
  end

  // Only a transfer captured after the release waits for the bank. The raw hresetn keeps
  // hreadyout high from the fall of the reset, before its first edge clears the capture.
  assign hreadyout = ~(dphase_valid & hrst & hresetn);
  assign hresp = 1'b0;

  wire write_access = dphase_valid & dphase_write & ~hrst;

  // writable set
  reg  [9:0]  width_reg;
  reg  [8:0]  height_reg;
  reg  [19:0] thresh_reg;
  reg  [63:0] gain_reg;
  reg  [63:0] offset_reg;
  reg  [4:0]  irq_enable;

  always @(posedge hclk) begin
    if (hrst) begin
      width_reg <= 10'd640;
    end else if (write_access && dphase_addr == ADDR_WIDTH) begin
      width_reg <= hwdata[9:0];
    end
  end

  always @(posedge hclk) begin
    if (hrst) begin
      height_reg <= 9'd480;
    end else if (write_access && dphase_addr == ADDR_HEIGHT) begin
      height_reg <= hwdata[8:0];
    end
  end

  always @(posedge hclk) begin
    if (hrst) begin
      thresh_reg <= 20'h00C00;
    end else if (write_access && dphase_addr == ADDR_THRESH) begin
      thresh_reg <= hwdata[19:0];
    end
  end

  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : g_tap_regs
      always @(posedge hclk) begin
        if (hrst) begin
          gain_reg[tap*16 +: 16] <= 16'h1000;
        end else if (write_access && dphase_addr == ADDR_GAIN + tap) begin
          gain_reg[tap*16 +: 16] <= hwdata[15:0];
        end
      end

      always @(posedge hclk) begin
        if (hrst) begin
          offset_reg[tap*16 +: 16] <= 16'h0000;
        end else if (write_access && dphase_addr == ADDR_OFFSET + tap) begin
          offset_reg[tap*16 +: 16] <= hwdata[15:0];
        end
      end
    end
  endgenerate

  always @(posedge hclk) begin
    if (hrst) begin
      irq_enable <= 5'd0;
    end else if (write_access && dphase_addr == ADDR_IRQ_ENABLE) begin
      irq_enable <= hwdata[4:0];
    end
  end

  // limiting at commit
  wire        commit = write_access & (dphase_addr == ADDR_COMMIT) & hwdata[0];
  wire [9:0]  width_even = {width_reg[9:1], 1'b0};
  wire [9:0]  width_limited = (width_even < 10'd8) ? 10'd8 : (width_even > 10'd640) ? 10'd640 : width_even;
  wire [8:0]  height_limited = (height_reg < 9'd4) ? 9'd4 : (height_reg > 9'd480) ? 9'd480 : height_reg;
  wire [63:0] gain_limited;

  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : g_gain_limit
      assign gain_limited[tap*16 +: 16] = (gain_reg[tap*16+10 +: 6] == 6'd0) ? 16'd1024 : gain_reg[tap*16 +: 16];
    end
  endgenerate

  // held commit
  reg         held_valid;
  reg  [9:0]  held_width;
  reg  [8:0]  held_height;
  reg  [19:0] held_thresh;
  reg  [63:0] held_gain;
  reg  [63:0] held_offset;

  always @(posedge hclk) begin
    if (commit) begin
      held_width <= width_limited;
      held_height <= height_limited;
      held_thresh <= thresh_reg;
      held_gain <= gain_limited;
      held_offset <= offset_reg;
    end
  end

  // copy sequencer
  reg         deriving;
  reg         arming;
  wire        cfg_ack_sync;
  wire        copy_busy = deriving | arming | cfg_req;
  wire        start_copy = held_valid & ~copy_busy;

  sync_level #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  always @(posedge hclk) begin
    if (hrst) begin
      held_valid <= 1'b0;
    end else if (commit) begin
      held_valid <= 1'b1;
    end else if (start_copy) begin
      held_valid <= 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (start_copy) begin
      snap_width <= held_width;
      snap_height <= held_height;
      snap_thresh <= held_thresh;
      snap_gain <= held_gain;
      snap_offset <= held_offset;
    end
  end

  // derivation of A and B, one tap at a time
  // A = 2^28 / G by restoring division, which starts from the partial remainder
  // 2^9 because the quotient has at most 19 bits. OFFSET * A is accumulated from
  // the quotient bits as they appear, most significant first.
  reg  [1:0]  derive_tap;
  reg  [4:0]  derive_step;
  reg  [15:0] remainder;
  reg  [17:0] quotient;
  reg  [33:0] product;

  wire [15:0] derive_gain = snap_gain[derive_tap*16 +: 16];
  wire [15:0] derive_offset = snap_offset[derive_tap*16 +: 16];
  wire        derive_store = (derive_step == 5'd0);
  wire [16:0] remainder_doubled = {remainder, 1'b0};
  wire        divisor_fits = (remainder_doubled >= {1'b0, derive_gain});
  wire [15:0] remainder_reduced = remainder_doubled[15:0] - derive_gain;

  // G = 1024 gives 2^18, one past the 18-bit field. The quotient bits below the
  // top one are forced to 1 instead, so A saturates at 2^18 - 1 and B follows it.
  wire        saturate = (derive_gain == 16'd1024);
  wire        quotient_bit = saturate ? (derive_step != 5'd19) : divisor_fits;
  wire [33:0] product_addend = quotient_bit ? {{18{derive_offset[15]}}, derive_offset} : 34'd0;
  wire [31:0] derived_b = 32'd24576 - {{2{product[33]}}, product[33:4]};

  always @(posedge hclk) begin
    if (hrst) begin
      deriving <= 1'b0;
      derive_tap <= 2'd0;
      derive_step <= 5'd19;
    end else if (start_copy) begin
      deriving <= 1'b1;
      derive_tap <= 2'd0;
      derive_step <= 5'd19;
    end else if (deriving && derive_store) begin
      deriving <= (derive_tap != 2'd3);
      derive_tap <= derive_tap + 2'd1;
      derive_step <= 5'd19;
    end else if (deriving) begin
      derive_step <= derive_step - 5'd1;
    end
  end

  always @(posedge hclk) begin
    if (start_copy || derive_store) begin
      remainder <= 16'd512;
      product <= 34'd0;
    end else begin
      remainder <= divisor_fits ? remainder_reduced : remainder_doubled[15:0];
      product <= {product[32:0], 1'b0} + product_addend;
    end
  end

  always @(posedge hclk) begin
    quotient <= {quotient[16:0], quotient_bit};
  end

  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : g_derived
      always @(posedge hclk) begin
        if (deriving && derive_store && derive_tap == tap) begin
          snap_a[tap*18 +: 18] <= quotient;
          snap_b[tap*32 +: 32] <= derived_b;
        end
      end
    end
  endgenerate

  // four-phase request, raised only once the previous acknowledge has fallen
  always @(posedge hclk) begin
    if (hrst) begin
      arming <= 1'b0;
    end else if (deriving && derive_store && derive_tap == 2'd3) begin
      arming <= 1'b1;
    end else if (arming && !cfg_ack_sync) begin
      arming <= 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (hrst) begin
      cfg_req <= 1'b0;
    end else if (arming && !cfg_ack_sync) begin
      cfg_req <= 1'b1;
    end else if (cfg_req && cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // status copies
  wire        stat_req_sync;
  wire        stat_take = stat_req_sync & ~stat_ack;
  reg         stat_seen;
  reg  [15:0] count_short;
  reg  [15:0] count_long;
  reg  [15:0] count_early;
  reg  [15:0] count_abandoned;
  reg  [15:0] count_taken;

  sync_level #(.WIDTH(1)) u_stat_sync (
    .clk (hclk),
    .d   (stat_req),
    .q   (stat_req_sync)
  );

  always @(posedge hclk) begin
    if (hrst) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= stat_req_sync;
    end
  end

  always @(posedge hclk) begin
    if (hrst) begin
      stat_seen <= 1'b0;
      count_short <= 16'd0;
      count_long <= 16'd0;
      count_early <= 16'd0;
      count_abandoned <= 16'd0;
      count_taken <= 16'd0;
    end else if (stat_take) begin
      stat_seen <= 1'b1;
      count_short <= stat_short_lines;
      count_long <= stat_long_lines;
      count_early <= stat_early_sof;
      count_abandoned <= stat_abandoned;
      count_taken <= stat_taken;
    end
  end

  // interrupt sources
  // Each snapshot carries the events since the one before. The first one after hresetn
  // only loads the copies.
  wire [4:0]  irq_set = (stat_take && stat_seen) ? stat_events : 5'd0;
  wire [4:0]  irq_clear = (write_access && dphase_addr == ADDR_IRQ_STATUS) ? hwdata[4:0] : 5'd0;
  reg  [4:0]  irq_status;

  always @(posedge hclk) begin
    if (hrst) begin
      irq_status <= 5'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // read data
  wire commit_busy = copy_busy | held_valid;
  wire commit_held = copy_busy & held_valid;

  always @(*) begin
    case (dphase_addr)
      ADDR_ID:          hrdata = {BLOCK_ID[31:8], revision};
      ADDR_WIDTH:       hrdata = {22'd0, width_reg};
      ADDR_HEIGHT:      hrdata = {23'd0, height_reg};
      ADDR_THRESH:      hrdata = {12'd0, thresh_reg};
      ADDR_COMMIT:      hrdata = {count_taken, 14'd0, commit_held, commit_busy};
      ADDR_GAIN:        hrdata = {16'd0, gain_reg[15:0]};
      ADDR_GAIN + 1:    hrdata = {16'd0, gain_reg[31:16]};
      ADDR_GAIN + 2:    hrdata = {16'd0, gain_reg[47:32]};
      ADDR_GAIN + 3:    hrdata = {16'd0, gain_reg[63:48]};
      ADDR_OFFSET:      hrdata = {16'd0, offset_reg[15:0]};
      ADDR_OFFSET + 1:  hrdata = {16'd0, offset_reg[31:16]};
      ADDR_OFFSET + 2:  hrdata = {16'd0, offset_reg[47:32]};
      ADDR_OFFSET + 3:  hrdata = {16'd0, offset_reg[63:48]};
      ADDR_IRQ_STATUS:  hrdata = {27'd0, irq_status};
      ADDR_IRQ_ENABLE:  hrdata = {27'd0, irq_enable};
      ADDR_SHORT:       hrdata = {16'd0, count_short};
      ADDR_LONG:        hrdata = {16'd0, count_long};
      ADDR_EARLY:       hrdata = {16'd0, count_early};
      ADDR_ABANDONED:   hrdata = {16'd0, count_abandoned};
      default:          hrdata = 32'd0;
    endcase
  end

endmodule

module dnr_normalize (
  input clk,
  input rst,
  input pixel_valid,
  input [95:0] pixel_sums,
  input [15:0] pixel_weight,
  input pixel_tag,
  input pixel_tuser,
  input pixel_tlast,
  input pixel_last,
  input [63:0] set0_gain,
  input [63:0] set1_gain,
  input [63:0] set0_offset,
  input [63:0] set1_offset,
  output reg out_valid,
  output reg [63:0] out_data,
  output reg out_tag,
  output reg out_tuser,
  output reg out_tlast,
  output reg out_last
);

  // The input pixel must stay unchanged for four cycles from its valid pulse, and pixels
  // come at least four cycles apart, since each tap stage serves the four taps in turn.

  function [3:0] leading_one;
    input [15:0] value;
    integer bit_index;
    begin
      leading_one = 4'd0;
      for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1) begin
        if (value[bit_index]) begin
          leading_one = bit_index[3:0];
        end
      end
    end
  endfunction

  // reciprocal seed table
  wire [7:0] seed_table [0:63];

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : seed
      localparam integer VALUE = 8388608 / (33024 + 512 * entry);
      assign seed_table[entry] = VALUE[7:0];
    end
  endgenerate

  // leading one and mantissa
  wire [3:0] weight_lead = leading_one(pixel_weight);

  reg mantissa_valid;
  reg [15:0] mantissa;
  reg [3:0] mantissa_lead;

  always @(posedge clk) begin
    if (rst) begin
      mantissa_valid <= 1'b0;
    end else begin
      mantissa_valid <= pixel_valid;
    end
  end

  always @(posedge clk) begin
    mantissa <= pixel_weight << (4'd15 - weight_lead);
    mantissa_lead <= weight_lead;
  end

  // seed
  reg seed_valid;
  reg [15:0] seed_mantissa;
  reg [3:0] seed_lead;
  reg [7:0] seed_value;

  always @(posedge clk) begin
    if (rst) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= mantissa_valid;
    end
  end

  always @(posedge clk) begin
    seed_mantissa <= mantissa;
    seed_lead <= mantissa_lead;
    seed_value <= seed_table[mantissa[14:9]];
  end

  // newton step, error term
  wire [23:0] seed_product = seed_mantissa * seed_value;

  reg error_valid;
  reg [23:0] error_term;
  reg [3:0] error_lead;
  reg [7:0] error_seed;

  always @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= seed_valid;
    end
  end

  // 2^24 - m * r0 lies between 2^23 - 2^16 and 2^23 + 2^16, so 24 bits hold it
  always @(posedge clk) begin
    error_term <= 24'd0 - seed_product;
    error_lead <= seed_lead;
    error_seed <= seed_value;
  end

  // newton step, refined reciprocal
  wire [31:0] refined_product = error_seed * error_term;

  reg hold_valid;
  reg [95:0] hold_sums;
  reg [15:0] hold_reciprocal;
  reg [3:0] hold_lead;
  reg hold_tag;
  reg hold_tuser;
  reg hold_tlast;
  reg hold_last;

  always @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= error_valid;
    end
  end

  always @(posedge clk) begin
    if (error_valid) begin
      hold_sums <= pixel_sums;
      hold_reciprocal <= refined_product[30:15];
      hold_lead <= error_lead;
      hold_tag <= pixel_tag;
      hold_tuser <= pixel_tuser;
      hold_tlast <= pixel_tlast;
      hold_last <= pixel_last;
    end
  end

  // tap sequence
  reg [2:0] tap_issue;

  always @(posedge clk) begin
    if (rst) begin
      tap_issue <= 3'd0;
    end else begin
      tap_issue <= {tap_issue[1:0], hold_valid};
    end
  end

  wire issue_valid = hold_valid | (|tap_issue);
  wire [1:0] issue_tap = tap_issue[2] ? 2'd3 : tap_issue[1] ? 2'd2 : tap_issue[0] ? 2'd1 : 2'd0;

  // scaled tap sum, on the two bytes of the reciprocal
  wire signed [23:0] issue_sum = hold_sums[issue_tap * 24 +: 24];
  wire signed [8:0] issue_low = {1'b0, hold_reciprocal[7:0]};
  wire signed [8:0] issue_high = {1'b0, hold_reciprocal[15:8]};
  wire signed [32:0] issue_low_product = issue_sum * issue_low;
  wire signed [32:0] issue_high_product = issue_sum * issue_high;

  reg split_valid;
  reg [1:0] split_tap;
  reg [23:0] split_low;
  reg [31:0] split_high;
  reg [3:0] split_lead;
  reg split_tag;
  reg split_tuser;
  reg split_tlast;
  reg split_last;

  always @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= issue_valid;
    end
  end

  always @(posedge clk) begin
    split_tap <= issue_tap;
    split_low <= issue_low_product[31:8];
    split_high <= issue_high_product[31:0];
    split_lead <= hold_lead;
    split_tag <= hold_tag;
    split_tuser <= hold_tuser;
    split_tlast <= hold_tlast;
    split_last <= hold_last;
  end

  // the product shifted right by 8 is the high part plus the low part shifted right by 8
  wire [31:0] split_sum = split_high + {{8{split_low[23]}}, split_low};

  reg scale_valid;
  reg [1:0] scale_tap;
  reg signed [30:0] scale_product;
  reg [3:0] scale_lead;
  reg scale_tag;
  reg scale_tuser;
  reg scale_tlast;
  reg scale_last;

  always @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= split_valid;
    end
  end

  always @(posedge clk) begin
    scale_tap <= split_tap;
    scale_product <= split_sum[31:1];
    scale_lead <= split_lead;
    scale_tag <= split_tag;
    scale_tuser <= split_tuser;
    scale_tlast <= split_tlast;
    scale_last <= split_last;
  end

  // round at bit p + 5 and clamp to the stabilized range. A weight sum is at least 32, so p is
  // at least 5 and the nine low product bits are never needed.
  wire signed [30:0] scale_shifted = scale_product >>> (scale_lead - 4'd5);
  wire signed [31:0] scale_rounded = {scale_shifted[30], scale_shifted} + 32'sd1;
  wire [30:0] scale_value = scale_rounded[31:1];
  wire scale_negative = scale_rounded[31];
  wire scale_over = |scale_value[30:16];

  reg stable_valid;
  reg [1:0] stable_tap;
  reg [15:0] stable_value;
  reg stable_tag;
  reg stable_tuser;
  reg stable_tlast;
  reg stable_last;

  always @(posedge clk) begin
    if (rst) begin
      stable_valid <= 1'b0;
    end else begin
      stable_valid <= scale_valid;
    end
  end

  always @(posedge clk) begin
    stable_tap <= scale_tap;
    stable_tag <= scale_tag;
    stable_tuser <= scale_tuser;
    stable_tlast <= scale_tlast;
    stable_last <= scale_last;
    if (scale_negative) begin
      stable_value <= 16'd0;
    end else if (scale_over) begin
      stable_value <= 16'hFFFF;
    end else begin
      stable_value <= scale_value[15:0];
    end
  end

  // square, less three eighths
  wire [31:0] stable_square = stable_value * stable_value;
  wire [63:0] stable_gains = stable_tag ? set1_gain : set0_gain;
  wire [63:0] stable_offsets = stable_tag ? set1_offset : set0_offset;

  reg square_valid;
  reg [1:0] square_tap;
  reg signed [30:0] square_value;
  reg [15:0] square_gain;
  reg [15:0] square_offset;
  reg square_tag;
  reg square_tuser;
  reg square_tlast;
  reg square_last;

  always @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= stable_valid;
    end
  end

  always @(posedge clk) begin
    square_tap <= stable_tap;
    square_value <= {1'b0, stable_square[31:2]} - 31'sd24576;
    square_gain <= stable_gains[stable_tap * 16 +: 16];
    square_offset <= stable_offsets[stable_tap * 16 +: 16];
    square_tag <= stable_tag;
    square_tuser <= stable_tuser;
    square_tlast <= stable_tlast;
    square_last <= stable_last;
  end

  // gain, on the two halves of the square
  wire signed [16:0] square_gain_signed = {1'b0, square_gain};
  wire signed [14:0] square_high = square_value[30:16];
  wire [31:0] square_low_product = square_gain * square_value[15:0];
  wire signed [31:0] square_high_product = square_gain_signed * square_high;

  reg partial_valid;
  reg [1:0] partial_tap;
  reg [15:0] partial_low;
  reg [31:0] partial_high;
  reg [15:0] partial_offset;
  reg partial_tag;
  reg partial_tuser;
  reg partial_tlast;
  reg partial_last;

  always @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= square_valid;
    end
  end

  always @(posedge clk) begin
    partial_tap <= square_tap;
    partial_low <= square_low_product[31:16];
    partial_high <= square_high_product;
    partial_offset <= square_offset;
    partial_tag <= square_tag;
    partial_tuser <= square_tuser;
    partial_tlast <= square_tlast;
    partial_last <= square_last;
  end

  // the product shifted right by 16 is the high half plus the top of the low half
  wire [31:0] partial_sum = partial_high + {16'd0, partial_low};

  reg gain_valid;
  reg [1:0] gain_tap;
  reg [23:0] gain_product;
  reg [15:0] gain_offset;
  reg gain_tag;
  reg gain_tuser;
  reg gain_tlast;
  reg gain_last;

  always @(posedge clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= partial_valid;
    end
  end

  always @(posedge clk) begin
    gain_tap <= partial_tap;
    gain_product <= partial_sum[30:7];
    gain_offset <= partial_offset;
    gain_tag <= partial_tag;
    gain_tuser <= partial_tuser;
    gain_tlast <= partial_tlast;
    gain_last <= partial_last;
  end

  // round, offset and saturate to the output tap
  wire [23:0] gain_rounded = {gain_product[23], gain_product[23:1]} + {23'd0, gain_product[0]};
  wire [23:0] gain_total = gain_rounded + {{8{gain_offset[15]}}, gain_offset};
  reg [15:0] gain_value;

  always @(*) begin
    if (gain_total[23]) begin
      gain_value = 16'd0;
    end else if (|gain_total[22:16]) begin
      gain_value = 16'hFFFF;
    end else begin
      gain_value = gain_total[15:0];
    end
  end

  // output word
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= gain_valid & (gain_tap == 2'd3);
    end
  end

  always @(posedge clk) begin
    if (gain_valid) begin
      case (gain_tap)
        2'd0: out_data[15:0] <= gain_value;
        2'd1: out_data[31:16] <= gain_value;
        2'd2: out_data[47:32] <= gain_value;
        2'd3: out_data[63:48] <= gain_value;
      endcase
    end
  end

  always @(posedge clk) begin
    if (gain_valid & (gain_tap == 2'd3)) begin
      out_tag <= gain_tag;
      out_tuser <= gain_tuser;
      out_tlast <= gain_tlast;
      out_last <= gain_last;
    end
  end

endmodule

module dnr_ola #(
  parameter ENGINES = 12
) (
  input clk,
  input rst,
  input scan_en,
  input [3:0] slot_cycle,
  input [25:0] rec_add,
  input [1279:0] blk_data,
  input [11:0] blk_weight,
  input abandon,
  output reg [7:0] ps_ce,
  output reg ps_we,
  output reg [7:0] ps_addr,
  output [127:0] ps_wdata,
  input [1023:0] ps_rdata,
  output reg pixel_valid,
  output reg [95:0] pixel_sums,
  output reg [15:0] pixel_weight,
  output reg pixel_tag,
  output reg pixel_tuser,
  output reg pixel_tlast,
  output reg pixel_last
);

  localparam SLOT_CYCLES = (84 + ENGINES - 1) / ENGINES;
  localparam WORD = 112;

  function [1:0] mod3;
    input [8:0] value;
    integer bit_index;
    reg [1:0] remainder;
    begin
      remainder = 2'd0;
      for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1) begin
        case ({remainder, value[bit_index]})
          3'b000: remainder = 2'd0;
          3'b001: remainder = 2'd1;
          3'b010: remainder = 2'd2;
          3'b011: remainder = 2'd0;
          3'b100: remainder = 2'd1;
          3'b101: remainder = 2'd2;
          default: remainder = 2'd0;
        endcase
      end
      mod3 = remainder;
    end
  endfunction

  function [1:0] next_mod3;
    input [1:0] value;
    begin
      next_mod3 = (value == 2'd2) ? 2'd0 : value + 2'd1;
    end
  endfunction

  function [7:0] ps_address;
    input [1:0] row_mod;
    input [6:0] word;
    begin
      case (row_mod)
        2'd1: ps_address = 8'd80 + {1'b0, word};
        2'd2: ps_address = 8'd160 + {1'b0, word};
        default: ps_address = {1'b0, word};
      endcase
    end
  endfunction

  function [7:0] bank_select;
    input [2:0] bank;
    begin
      bank_select = 8'd1 << bank;
    end
  endfunction

  // slot record at the overlap-add offset
  wire add_block = rec_add[1];
  wire add_drain = rec_add[2];
  wire add_tag = rec_add[3];
  wire add_row_end = rec_add[4];
  wire add_frame_end = rec_add[5];
  wire [9:0] add_x = rec_add[16:7];
  wire [8:0] add_y = rec_add[25:17];

  // cycle flags, registered from the slot counter
  wire [31:0] cycle_count = {28'd0, slot_cycle};
  wire slot_before_last = cycle_count == SLOT_CYCLES - 2;
  reg [4:0] cycle_flag;
  reg slot_last;

  always @(posedge clk) begin
    if (rst) begin
      cycle_flag <= 5'd0;
      slot_last <= 1'b0;
    end else begin
      cycle_flag[0] <= cycle_count == SLOT_CYCLES - 1;
      cycle_flag[1] <= cycle_count == 0;
      cycle_flag[2] <= cycle_count == 1;
      cycle_flag[3] <= cycle_count == 2;
      cycle_flag[4] <= cycle_count == 3;
      slot_last <= slot_before_last;
    end
  end
  wire [1:0] add_mod = mod3(add_y);
  wire add_first_row = add_y == 9'd3;

  // drain queue
  //
  // The last three window columns of a block row are not copied out. They stay in the
  // window, which shifts once for each column item taken. This holds because the issue
  // stage holds a block pixel while the drain debt is above zero: the first block of the
  // next row reaches this stage no earlier than the slot in which the last column item is
  // completed, and both need the same single shift. So the queue holds at most one row
  // end (three column items, counted here) and then at most one frame-end flush, and a
  // second row end can only be queued after both are empty.
  reg [1:0] column_count;
  reg [9:0] column_x;
  reg [1:0] column_mod;
  reg column_first;
  reg column_tag;

  reg flush_pending;
  reg [9:0] flush_x;
  reg [9:0] flush_x_last;
  reg [1:0] flush_mod;
  reg [1:0] flush_rows;
  reg flush_tag;

  wire take_block = add_block;
  wire take_column = ~add_block & add_drain & (column_count != 2'd0);
  wire take_flush = ~add_block & add_drain & (column_count == 2'd0) & flush_pending;
  wire flush_row_done = flush_x == flush_x_last;
  wire queue_row_end = slot_last & take_block & add_row_end;

  always @(posedge clk) begin
    if (rst | abandon) begin
      column_count <= 2'd0;
    end else if (queue_row_end) begin
      column_count <= 2'd3;
    end else if (slot_last & take_column) begin
      column_count <= column_count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (queue_row_end) begin
      column_x <= add_x - 10'd2;
      column_mod <= add_mod;
      column_first <= add_first_row;
      column_tag <= add_tag;
    end else if (slot_last & take_column) begin
      column_x <= column_x + 10'd1;
    end
  end

  always @(posedge clk) begin
    if (rst | abandon) begin
      flush_pending <= 1'b0;
    end else if (queue_row_end & add_frame_end) begin
      flush_pending <= 1'b1;
    end else if (slot_last & take_flush & flush_row_done & (flush_rows == 2'd1)) begin
      flush_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (queue_row_end & add_frame_end) begin
      flush_x <= 10'd0;
      flush_x_last <= add_x;
      flush_mod <= next_mod3(add_mod);
      flush_rows <= 2'd3;
      flush_tag <= add_tag;
    end else if (slot_last & take_flush) begin
      if (flush_row_done) begin
        flush_x <= 10'd0;
        flush_mod <= next_mod3(flush_mod);
        flush_rows <= flush_rows - 2'd1;
      end else begin
        flush_x <= flush_x + 10'd1;
      end
    end
  end

  // completion work of the next slot
  wire next_sums = take_block | take_column;
  wire [9:0] next_column = take_block ? add_x - 10'd3 : take_column ? column_x : flush_x;
  wire [1:0] next_mod = take_block ? add_mod : take_column ? column_mod : flush_mod;
  wire next_first = take_block ? add_first_row : column_first;
  wire next_tag = take_block ? add_tag : take_column ? column_tag : flush_tag;
  wire next_tuser = take_block & (add_x == 10'd3) & add_first_row;
  wire next_tlast = take_column ? column_count == 2'd1 : take_flush & flush_row_done;
  wire next_last = take_flush & flush_row_done & (flush_rows == 2'd1);

  reg complete_sums;
  reg complete_flush;
  reg complete_shift;
  reg complete_first;
  reg [9:0] complete_column;
  reg [1:0] complete_mod;
  reg complete_tag;
  reg complete_tuser;
  reg complete_tlast;
  reg complete_last;

  always @(posedge clk) begin
    if (rst) begin
      complete_sums <= 1'b0;
      complete_flush <= 1'b0;
      complete_shift <= 1'b0;
    end else if (slot_last) begin
      complete_sums <= next_sums;
      complete_flush <= take_flush;
      complete_shift <= (take_block & add_row_end) | take_column;
    end
  end

  always @(posedge clk) begin
    if (slot_last) begin
      complete_first <= next_first;
      complete_column <= next_column;
      complete_mod <= next_mod;
      complete_tag <= next_tag;
      complete_tuser <= next_tuser;
      complete_tlast <= next_tlast;
      complete_last <= next_last;
    end
  end

  // accumulator window, column c holds column x-3+c of the last block added
  //
  // The window loads in the last cycle of a slot only. Its controls are registered from the
  // record one cycle ahead, so that their wide fan-out starts at a flop. Every shift moves
  // zeros into column 3, so the row-end shift and the three column items leave the window
  // empty for the next row. After reset and abandon four shifts with nothing added clear it.
  wire [WORD*16-1:0] window;
  reg window_enable;
  reg window_add;
  reg [2:0] clear_count;

  always @(posedge clk) begin
    if (rst) begin
      window_enable <= 1'b0;
    end else begin
      window_enable <= slot_before_last & (add_block | complete_shift);
    end
  end

  always @(posedge clk) begin
    window_add <= add_block & ~(rst | abandon | (clear_count > 3'd1));
  end

  always @(posedge clk) begin
    if (rst | abandon) begin
      clear_count <= 3'd4;
    end else if (clear_count != 3'd0) begin
      clear_count <= clear_count - 3'd1;
    end
  end

  wire window_clear = clear_count != 3'd0;
  wire window_load = window_enable | window_clear;

  genvar column;
  genvar row;
  genvar tap;
  generate
    for (column = 0; column < 4; column = column + 1) begin : window_column
      wire column_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(window_load),
        .test_enable(scan_en),
        .gclk(column_clk)
      );

      for (row = 0; row < 4; row = row + 1) begin : window_row
        wire [WORD-1:0] base;
        wire [WORD-1:0] total;
        reg [WORD-1:0] sums_q;

        if (column == 3) begin : last
          assign base = {WORD{1'b0}};
        end else begin : shifted
          assign base = window[((column + 1) * 4 + row) * WORD +: WORD];
        end

        for (tap = 0; tap < 4; tap = tap + 1) begin : tap_sum
          wire [19:0] value = blk_data[(tap * 16 + row * 4 + column) * 20 +: 20] & {20{window_add}};
          assign total[tap * 24 +: 24] = base[tap * 24 +: 24] + {{4{value[19]}}, value};
        end

        assign total[111:96] = base[111:96] + ({4'd0, blk_weight} & {16{window_add}});

        // one-cycle accumulate loop
        always @(posedge column_clk) begin
          sums_q <= total;
        end

        assign window[(column * 4 + row) * WORD +: WORD] = sums_q;
      end
    end
  endgenerate

  // partial-sum read data of the bank in use
  wire [WORD-1:0] read_word = ps_rdata[complete_column[2:0] * 128 +: WORD];

  // column completion adder, rows y-3, y-2, y-1 in cycles 2, 3, 4
  reg [WORD-1:0] window_row;

  always @(*) begin
    if (cycle_flag[3]) begin
      window_row = window[1 * WORD +: WORD];
    end else if (cycle_flag[4]) begin
      window_row = window[2 * WORD +: WORD];
    end else begin
      window_row = window[0 +: WORD];
    end
  end

  wire keep_read = complete_flush | (complete_sums & ~complete_first);
  wire [WORD-1:0] read_operand = read_word & {WORD{keep_read}};
  wire [WORD-1:0] window_operand = window_row & {WORD{~complete_flush}};
  wire [WORD-1:0] completed;

  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : completion_tap
      assign completed[tap * 24 +: 24] = read_operand[tap * 24 +: 24] + window_operand[tap * 24 +: 24];
    end
  endgenerate

  assign completed[111:96] = read_operand[111:96] + window_operand[111:96];

  // finished pixel to normalize
  always @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= cycle_flag[2] & (complete_sums | complete_flush);
    end
  end

  always @(posedge clk) begin
    if (cycle_flag[2]) begin
      pixel_sums <= completed[95:0];
      pixel_weight <= completed[111:96];
      pixel_tag <= complete_tag;
      pixel_tuser <= complete_tuser;
      pixel_tlast <= complete_tlast;
      pixel_last <= complete_last;
    end
  end

  // partial-sum accesses: reads of rows y-3, y-2, y-1 in cycles 0 to 2, writes of rows y, y-2, y-1
  // in cycles 3 to 5. Row y goes first because a read row is written back only two cycles after
  // its data arrives.
  wire access_read = (cycle_flag[0] | cycle_flag[1]) & complete_sums & ~complete_first;
  wire access_write = (cycle_flag[2] | cycle_flag[3] | cycle_flag[4]) & complete_sums;
  wire [1:0] access_mod = cycle_flag[2] ? complete_mod : (cycle_flag[0] | cycle_flag[3]) ? next_mod3(complete_mod) : next_mod3(next_mod3(complete_mod));

  // The first read of the next slot is prepared a cycle early. Its inputs hold through the
  // slot, since the queue moves only at the slot boundary and abandon comes with no drain slot.
  reg first_read;
  reg [7:0] first_select;
  reg [7:0] first_address;

  always @(posedge clk) begin
    first_read <= take_flush | (next_sums & ~next_first);
    first_select <= bank_select(next_column[2:0]);
    first_address <= ps_address(next_mod, next_column[9:3]);
  end

  always @(posedge clk) begin
    if (rst) begin
      ps_ce <= 8'd0;
      ps_we <= 1'b0;
    end else if (slot_last) begin
      ps_ce <= first_select & {8{first_read}};
      ps_we <= 1'b0;
    end else begin
      ps_ce <= bank_select(complete_column[2:0]) & {8{access_read | access_write}};
      ps_we <= access_write;
    end
  end

  always @(posedge clk) begin
    if (slot_last) begin
      ps_addr <= first_address;
    end else begin
      ps_addr <= ps_address(access_mod, complete_column[9:3]);
    end
  end

  reg [WORD-1:0] write_word;

  always @(posedge clk) begin
    if (cycle_flag[2]) begin
      write_word <= window[3 * WORD +: WORD];
    end else if (cycle_flag[3] | cycle_flag[4]) begin
      write_word <= completed;
    end
  end

  assign ps_wdata = {16'd0, write_word};

endmodule

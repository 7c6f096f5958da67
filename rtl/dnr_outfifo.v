module dnr_outfifo #(
  parameter OUT_DEPTH = 20
) (
  input clk,
  input rst,
  input scan_en,
  input push,
  input [63:0] push_data,
  input push_tag,
  input push_tuser,
  input push_tlast,
  input push_last,
  output m_axis_tvalid,
  input m_axis_tready,
  output [63:0] m_axis_tdata,
  output m_axis_tuser,
  output m_axis_tlast,
  output out_pop,
  output reg retire,
  output reg retire_tag
);

  function integer bits_for;
    input integer states;
    integer remaining;
    begin
      bits_for = 0;
      for (remaining = states - 1; remaining > 0; remaining = remaining / 2) begin
        bits_for = bits_for + 1;
      end
    end
  endfunction

  localparam STORE_DEPTH = OUT_DEPTH - 1;
  localparam POINTER_BITS = bits_for(STORE_DEPTH);
  localparam COUNT_BITS = bits_for(STORE_DEPTH + 1);
  localparam [POINTER_BITS-1:0] LAST_ENTRY = STORE_DEPTH - 1;

  // The head entry is a register of its own, so m_axis is driven straight from flops, and
  // the other entries wait in a circular store behind it.
  reg head_valid;
  reg [65:0] head;
  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [COUNT_BITS-1:0] count;

  wire [65:0] push_word = {push_tuser, push_tlast, push_data};
  wire stored = count != {COUNT_BITS{1'b0}};
  wire head_free = ~head_valid | m_axis_tready;

  // Every push writes the free entry at the write pointer, also when it goes straight to the
  // head, so that m_axis_tready stays off the clock gate enables. Only a stored push moves
  // the pointer. No overflow check: the issue stage gives an output slot only against a
  // free entry.
  wire [65:0] entries [0:STORE_DEPTH-1];

  genvar entry;
  generate
    for (entry = 0; entry < STORE_DEPTH; entry = entry + 1) begin : storage
      wire entry_clk;
      reg [65:0] word;

      clock_gate u_gate (
        .clk(clk),
        .enable(push & (write_pointer == entry)),
        .test_enable(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= push_word;
      end

      assign entries[entry] = word;
    end
  endgenerate

  // head, refilled whenever it is free so that m_axis_tready only selects the load
  reg [65:0] refill;

  integer index;
  always @(*) begin
    refill = push_word;
    for (index = 0; index < STORE_DEPTH; index = index + 1) begin
      if (stored & ({{(32-POINTER_BITS){1'b0}}, read_pointer} == index)) begin
        refill = entries[index];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= stored | push;
    end
  end

  always @(posedge clk) begin
    if (head_free) begin
      head[63:0] <= refill[63:0];
    end
  end

  // the frame flags leave the block as control outputs, so they are cleared with the valid bit
  // and loaded only with a valid entry
  always @(posedge clk) begin
    if (rst) begin
      head[65:64] <= 2'b00;
    end else if (head_free) begin
      head[65:64] <= refill[65:64] & {2{stored | push}};
    end
  end

  assign m_axis_tvalid = head_valid & ~rst;
  assign m_axis_tdata = head[63:0];
  assign m_axis_tlast = head[64];
  assign m_axis_tuser = head[65];
  assign out_pop = m_axis_tvalid & m_axis_tready;

  // store pointers, with m_axis_tready as the last select
  wire [POINTER_BITS-1:0] write_next = (write_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
  wire [POINTER_BITS-1:0] read_next = (read_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
  wire [COUNT_BITS-1:0] count_held = count + {{(COUNT_BITS-1){1'b0}}, push};
  wire [COUNT_BITS-1:0] count_freed = (stored & ~push) ? count - 1'b1 : count;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= {POINTER_BITS{1'b0}};
    end else if (head_free) begin
      if (push & stored) begin
        write_pointer <= write_next;
      end
    end else if (push) begin
      write_pointer <= write_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_pointer <= {POINTER_BITS{1'b0}};
    end else if (head_free & stored) begin
      read_pointer <= read_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      count <= {COUNT_BITS{1'b0}};
    end else if (head_free) begin
      count <= count_freed;
    end else begin
      count <= count_held;
    end
  end

  // last pixel of a frame has entered
  always @(posedge clk) begin
    if (rst) begin
      retire <= 1'b0;
    end else begin
      retire <= push & push_last;
    end
  end

  always @(posedge clk) begin
    retire_tag <= push_tag;
  end

endmodule

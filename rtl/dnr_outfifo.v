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

  localparam POINTER_BITS = bits_for(OUT_DEPTH);
  localparam COUNT_BITS = bits_for(OUT_DEPTH + 1);
  localparam [POINTER_BITS-1:0] LAST_ENTRY = OUT_DEPTH - 1;

  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [COUNT_BITS-1:0] count;
  reg filled;

  // No overflow check: the issue stage gives an output slot only against a free entry.
  wire [65:0] entries [0:OUT_DEPTH-1];

  genvar entry;
  generate
    for (entry = 0; entry < OUT_DEPTH; entry = entry + 1) begin : storage
      wire entry_clk;
      reg [65:0] word;

      clock_gate u_gate (
        .clk(clk),
        .enable(push & (write_pointer == entry)),
        .test_enable(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= {push_tuser, push_tlast, push_data};
      end

      assign entries[entry] = word;
    end
  endgenerate

  // output side
  wire [65:0] head = entries[read_pointer];

  assign m_axis_tvalid = filled & ~rst;
  assign m_axis_tdata = head[63:0];
  assign m_axis_tlast = head[64];
  assign m_axis_tuser = head[65];
  assign out_pop = m_axis_tvalid & m_axis_tready;

  // pointers
  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= {POINTER_BITS{1'b0}};
    end else if (push) begin
      write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_pointer <= {POINTER_BITS{1'b0}};
    end else if (out_pop) begin
      read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
    end
  end

  wire [COUNT_BITS-1:0] count_next = count + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, out_pop};

  always @(posedge clk) begin
    if (rst) begin
      count <= {COUNT_BITS{1'b0}};
      filled <= 1'b0;
    end else begin
      count <= count_next;
      filled <= count_next != {COUNT_BITS{1'b0}};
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

module sram_256x128 (
  input clk,
  input rst,
  input ce,
  input we,
  input [7:0] addr,
  input [127:0] wdata,
  output reg [127:0] rdata,
  input bist_sel,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_pattern,
  input bist_checker,
  input bist_cmp,
  input bist_clear,
  output reg bist_fail,
  output reg [7:0] bist_fail_addr
);

  reg sel_q;
  reg ce_q;
  reg cmp_q;
  reg clear_q;
  reg we_q;
  reg [7:0] addr_q;
  reg even_q;
  reg odd_q;

  reg read_q;
  reg cmp_read;
  reg cmp_data;
  reg [7:0] addr_read;
  reg [7:0] addr_data;
  reg even_read;
  reg odd_read;
  reg even_data;
  reg odd_data;

  wire macro_ce;
  wire macro_we;
  wire [7:0] macro_addr;
  wire [127:0] macro_wdata;
  wire [127:0] bist_word;
  wire [63:0] even_bits;
  wire [63:0] odd_bits;
  wire even_mismatch;
  wire odd_mismatch;
  wire [127:0] macro_rdata;
  wire mismatch;

  // local bist registers
  always @(posedge clk) begin
    if (rst) begin
      sel_q <= 1'b0;
      ce_q <= 1'b0;
      cmp_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      sel_q <= bist_sel;
      ce_q <= bist_ce;
      cmp_q <= bist_cmp;
      clear_q <= bist_clear;
    end
  end

  // even and odd bits of the background, so the data mux needs no decode
  always @(posedge clk) begin
    we_q <= bist_we;
    addr_q <= bist_addr;
    even_q <= bist_pattern ^ (bist_checker & ~bist_addr[0]);
    odd_q <= bist_pattern ^ (bist_checker & bist_addr[0]);
  end

  assign bist_word = {64{odd_q, even_q}};

  // macro inputs
  assign macro_ce = sel_q ? ce_q : ce;
  assign macro_we = sel_q ? we_q : we;
  assign macro_addr = sel_q ? addr_q : addr;
  assign macro_wdata = sel_q ? bist_word : wdata;

  fakeram_256x128 u_macro (
    .rd_out(macro_rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // read data
  always @(posedge clk) begin
    if (rst)
      read_q <= 1'b0;
    else
      read_q <= macro_ce & ~macro_we;
  end

  always @(posedge clk) begin
    if (read_q)
      rdata <= macro_rdata;
  end

  // compare pipeline
  always @(posedge clk) begin
    if (rst) begin
      cmp_read <= 1'b0;
      cmp_data <= 1'b0;
    end else begin
      cmp_read <= cmp_q & sel_q;
      cmp_data <= cmp_read;
    end
  end

  always @(posedge clk) begin
    addr_read <= addr_q;
    addr_data <= addr_read;
    even_read <= even_q;
    odd_read <= odd_q;
    even_data <= even_read;
    odd_data <= odd_read;
  end

  // compare against the two background bits by and and or trees, so the
  // expected bits drive two muxes instead of 128 xors
  genvar i;

  generate
    for (i = 0; i < 64; i = i + 1) begin : g_split
      assign even_bits[i] = rdata[2 * i];
      assign odd_bits[i] = rdata[2 * i + 1];
    end
  endgenerate

  assign even_mismatch = even_data ? ~&even_bits : |even_bits;
  assign odd_mismatch = odd_data ? ~&odd_bits : |odd_bits;
  assign mismatch = even_mismatch | odd_mismatch;

  // sticky fail, first failing address
  always @(posedge clk) begin
    if (rst) begin
      bist_fail <= 1'b0;
    end else if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (cmp_data & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (clear_q)
      bist_fail_addr <= 8'd0;
    else if (cmp_data & mismatch & ~bist_fail)
      bist_fail_addr <= addr_data;
  end

endmodule

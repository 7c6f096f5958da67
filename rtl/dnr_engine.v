module dnr_engine (
    input  wire        clk,
    input  wire        inverse,
    input  wire [79:0] operand,
    output wire [79:0] result
);

    wire [20:0] x0 = {operand[19], operand[19:0]};
    wire [20:0] x1 = {operand[39], operand[39:20]};
    wire [20:0] x2 = {operand[59], operand[59:40]};
    wire [20:0] x3 = {operand[79], operand[79:60]};

    // butterflies
    wire [20:0] u_next = inverse ? x1 : x0 - x3;
    wire [20:0] v_next = inverse ? x3 : x1 - x2;
    wire [20:0] p_next = x0 + (inverse ? x2 : x3);
    wire [20:0] q_next = inverse ? x0 - x2 : x1 + x2;

    reg [20:0] u;
    reg [20:0] v;
    reg [20:0] p;
    reg [20:0] q;
    reg        inverse_q;

    always @(posedge clk) begin
        u <= u_next;
        v <= v_next;
        p <= p_next;
        q <= q_next;
        inverse_q <= inverse;
    end

    // rotation
    localparam signed [12:0] COEF_A = 13'sd2676;
    localparam signed [12:0] COEF_B = 13'sd1108;

    wire signed [32:0] m0 = COEF_A * $signed(u) + COEF_B * $signed(v);
    wire signed [32:0] m1 = COEF_B * $signed(u) - COEF_A * $signed(v);

    // Only m >> 11 and whether its low bits are zero reach the outputs: with the 2048 rounding term,
    // (2048 * e + m + 2048) >> 12 equals (e + 1 + (m >> 11)) >> 1, and floor(-m / 2048) is ~(m >> 11)
    // plus one when m is a multiple of 2048. This keeps the output adders at 23 bits.
    wire [22:0] m0_high = {m0[32], m0[32:11]};
    wire [22:0] m1_high = {m1[32], m1[32:11]};
    wire        m0_exact = (m0[10:0] == 11'd0);
    wire        m1_exact = (m1[10:0] == 11'd0);

    // outputs
    wire [22:0] p_wide = {{2{p[20]}}, p};
    wire [22:0] q_wide = {{2{q[20]}}, q};

    wire [22:0] first_term = inverse_q ? m0_high : q_wide;
    wire        first_exact = inverse_q ? m0_exact : 1'b1;
    wire [22:0] second_base = inverse_q ? q_wide : 23'd0;
    wire [22:0] second_term = inverse_q ? ~m1_high : m0_high;
    wire        second_exact = inverse_q & m1_exact;

    wire [19:0] h0 = saturate(half_sum(p_wide, first_term, 1'b0));
    wire [19:0] h1 = saturate(half_sum(p_wide, ~first_term, first_exact));
    wire [19:0] g0 = saturate(half_sum(second_base, m1_high, 1'b0));
    wire [19:0] g1 = saturate(half_sum(second_base, second_term, second_exact));

    assign result[19:0]  = h0;
    assign result[39:20] = inverse_q ? g0 : g1;
    assign result[59:40] = inverse_q ? g1 : h1;
    assign result[79:60] = inverse_q ? h1 : g0;

    // (x + y + 1 + z) >> 1, with the carry out of bit 0 worked out directly
    function [21:0] half_sum;
        input [22:0] x;
        input [22:0] y;
        input        z;
        reg          all_set;
        reg          none_set;
        begin
            all_set = x[0] & y[0] & z;
            none_set = ~x[0] & ~y[0] & ~z;
            half_sum = x[22:1] + y[22:1] + {20'd0, all_set, ~all_set & ~none_set};
        end
    endfunction

    function [19:0] saturate;
        input [21:0] value;
        begin
            if (value[21:19] == 3'b000 || value[21:19] == 3'b111)
                saturate = value[19:0];
            else if (value[21])
                saturate = 20'h80000;
            else
                saturate = 20'h7ffff;
        end
    endfunction

endmodule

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
    // p always enters the outputs as p + 1 (the rounding half), so the increment rides on the adder's carry.
    wire [20:0] u_next = inverse ? x1 : x0 - x3;
    wire [20:0] v_next = inverse ? x3 : x1 - x2;
    wire [20:0] p_next = x0 + (inverse ? x2 : x3) + 21'd1;
    wire [20:0] q_next = inverse ? x0 - x2 : x1 + x2;

    reg [20:0] u;
    reg [20:0] v;
    reg [20:0] p;
    reg [20:0] q;

    // The mode reaches some 250 mux inputs after the register, so each output has its own copy.
    reg [3:0]  inverse_q;

    always @(posedge clk) begin
        u <= u_next;
        v <= v_next;
        p <= p_next;
        q <= q_next;
        inverse_q <= {4{inverse}};
    end

    // rotation in carry-save form
    // m0 = 2676 u + 1108 v and m1 = 1108 u - 2676 v, with 2676 = 2^11 + 2^9 + 2^7 - 2^4 + 2^2 and
    // 1108 = 2^10 + 2^6 + 2^4 + 2^2. A subtracted term enters inverted, and its +1 is added below
    // (one for m0, four for m1). The sum and carry are added to the other output terms in one adder.
    wire [33:0] u_wide = {{13{u[20]}}, u};
    wire [33:0] v_wide = {{13{v[20]}}, v};

    wire [67:0] m0_level1a = csa(u_wide << 11, u_wide << 9, u_wide << 7);
    wire [67:0] m0_level1b = csa(~(u_wide << 4), u_wide << 2, v_wide << 10);
    wire [67:0] m0_level1c = csa(v_wide << 6, v_wide << 4, v_wide << 2);
    wire [67:0] m0_level2a = csa(m0_level1a[67:34], m0_level1a[33:0], m0_level1b[67:34]);
    wire [67:0] m0_level2b = csa(m0_level1b[33:0], m0_level1c[67:34], m0_level1c[33:0]);
    wire [67:0] m0_level3 = csa(m0_level2a[67:34], m0_level2a[33:0], m0_level2b[67:34]);
    wire [67:0] m0 = csa(m0_level3[67:34], m0_level3[33:0], m0_level2b[33:0]);

    wire [67:0] m1_level1a = csa(u_wide << 10, u_wide << 6, u_wide << 4);
    wire [67:0] m1_level1b = csa(u_wide << 2, ~(v_wide << 11), ~(v_wide << 9));
    wire [67:0] m1_level1c = csa(~(v_wide << 7), v_wide << 4, ~(v_wide << 2));
    wire [67:0] m1_level2a = csa(m1_level1a[67:34], m1_level1a[33:0], m1_level1b[67:34]);
    wire [67:0] m1_level2b = csa(m1_level1b[33:0], m1_level1c[67:34], m1_level1c[33:0]);
    wire [67:0] m1_level3 = csa(m1_level2a[67:34], m1_level2a[33:0], m1_level2b[67:34]);
    wire [67:0] m1 = csa(m1_level3[67:34], m1_level3[33:0], m1_level2b[33:0]);

    // outputs, each (base + two terms) >> 12
    // inverse: x0 = 2048 (p + 1) + m0, x3 = 2048 (p + 1) - m0, x1 = 2048 (q + 1) + m1, x2 = 2048 (q + 1) - m1
    // forward: X0 = 2048 (p + 1) + 2048 q, X2 = 2048 (p + 1) - 2048 q, X1 = 2048 + m0, X3 = 2048 + m1
    wire [33:0] q_scaled = {{2{q[20]}}, q, 11'd0};
    wire [33:0] m0_sum = m0[67:34];
    wire [33:0] m0_carry = m0[33:0];
    wire [33:0] m1_sum = m1[67:34];
    wire [33:0] m1_carry = m1[33:0];

    wire [33:0] h0_base = {{2{p[20]}}, p, 10'd0, inverse_q[0]};
    wire [33:0] h1_base = {{2{p[20]}}, p, 10'd0, 1'b1};
    wire [33:0] g0_base = inverse_q[2] ? q_scaled + 34'd2052 : 34'd2052;
    wire [33:0] g1_base = inverse_q[3] ? {q_scaled[33:11], 11'd2046} : 34'd2049;

    wire [33:0] h0 = h0_base + (inverse_q[0] ? m0_sum : q_scaled) + (inverse_q[0] ? m0_carry : 34'd0);
    wire [33:0] h1 = h1_base + (inverse_q[1] ? ~m0_sum : ~q_scaled) + (inverse_q[1] ? ~m0_carry : 34'd0);
    wire [33:0] g0 = g0_base + m1_sum + m1_carry;
    wire [33:0] g1 = g1_base + (inverse_q[3] ? ~m1_sum : m0_sum) + (inverse_q[3] ? ~m1_carry : m0_carry);

    // The lanes are x0 to x3 for the inverse, but X0, X3, X1, X2 for the forward transform. Each
    // buffer entry is written by one op, so the pool picks the lane statically and no lane mux is needed.
    assign result[19:0]  = saturate(h0[33:12]);
    assign result[39:20] = saturate(g0[33:12]);
    assign result[59:40] = saturate(g1[33:12]);
    assign result[79:60] = saturate(h1[33:12]);

    // three to two, {sum, carry}
    function [67:0] csa;
        input [33:0] a;
        input [33:0] b;
        input [33:0] c;
        begin
            csa = {a ^ b ^ c, (a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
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

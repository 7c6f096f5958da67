module dnr_frontend #(
    parameter ENGINES = 12,
    parameter REC_W = 26
) (
    input  wire         clk,
    input  wire [3:0]   slot_cycle,
    input  wire [REC_W*13-1:0] rec_bus,
    input  wire [47:0]  issue_data,
    input  wire [71:0]  set0_a,
    input  wire [71:0]  set1_a,
    input  wire [127:0] set0_b,
    input  wire [127:0] set1_b,
    output wire [63:0]  fe_y
);

    localparam SLOT_CYCLES = (84 + ENGINES - 1) / ENGINES;

    // register stages of the square root after the multiply-add
    localparam ROOT_STAGES = 5;

    // first tap is started so that every tap ends inside slot 2 and after the last use of its hold
    localparam START = (SLOT_CYCLES > ROOT_STAGES + 2) ? SLOT_CYCLES - ROOT_STAGES - 2 : 0;

    localparam integer LAST_CYCLE = SLOT_CYCLES - 1;

    wire slot_last = (slot_cycle == LAST_CYCLE[3:0]);
    wire tag = rec_bus[REC_W + 3];

    // taps of the slot 1 pixel

    reg [47:0] taps;

    always @(posedge clk) begin
        if (slot_last)
            taps <= issue_data;
    end

    // operand select, one tap a cycle

    wire [3:0] tap_cycle = slot_cycle - START[3:0];
    wire       tap_load = (tap_cycle < 4'd4);
    wire [1:0] tap = tap_cycle[1:0];

    wire [71:0]  tag_a = tag ? set1_a : set0_a;
    wire [127:0] tag_b = tag ? set1_b : set0_b;

    reg [11:0] op_x;
    reg [17:0] op_a;
    reg [31:0] op_b;

    always @(posedge clk) begin
        if (tap_load) begin
            op_x <= taps[tap*12 +: 12];
            op_a <= tag_a[tap*18 +: 18];
            op_b <= tag_b[tap*32 +: 32];
        end
    end

    // multiply and add

    wire [29:0] product = op_a * op_x;
    reg  [32:0] sum;

    always @(posedge clk) begin
        sum <= {3'b000, product} + {op_b[31], op_b};
    end

    // clamp

    wire [29:0] clamped = sum[32]        ? 30'd0 :
                          (|sum[31:30])  ? {30{1'b1}} :
                                           sum[29:0];

    // square root, restoring, one result bit an iteration

    wire [16:0] rem_out  [1:15];
    wire [14:0] root_out [1:15];

    reg [4:0]  s1_rem;
    reg [3:0]  s1_root;
    reg [21:0] s1_rest;
    reg [7:0]  s2_rem;
    reg [6:0]  s2_root;
    reg [15:0] s2_rest;
    reg [10:0] s3_rem;
    reg [9:0]  s3_root;
    reg [9:0]  s3_rest;
    reg [13:0] s4_rem;
    reg [12:0] s4_root;
    reg [3:0]  s4_rest;
    reg [14:0] root_done;

    genvar j;
    generate
        for (j = 0; j < 15; j = j + 1) begin : iteration
            wire [14:0] rem_in;
            wire [14:0] root_in;
            wire [1:0]  pair;

            // register stages start at iterations 4, 7, 10 and 13
            if (j == 0) begin : first
                assign rem_in  = 15'd0;
                assign root_in = 15'd0;
                assign pair    = clamped[29:28];
            end else if (j < 4) begin : stage0
                assign rem_in  = rem_out[j][14:0];
                assign root_in = root_out[j];
                assign pair    = clamped[29-2*j -: 2];
            end else if (j < 7) begin : stage1
                assign rem_in  = (j == 4) ? {10'd0, s1_rem} : rem_out[j][14:0];
                assign root_in = (j == 4) ? {11'd0, s1_root} : root_out[j];
                assign pair    = s1_rest[29-2*j -: 2];
            end else if (j < 10) begin : stage2
                assign rem_in  = (j == 7) ? {7'd0, s2_rem} : rem_out[j][14:0];
                assign root_in = (j == 7) ? {8'd0, s2_root} : root_out[j];
                assign pair    = s2_rest[29-2*j -: 2];
            end else if (j < 13) begin : stage3
                assign rem_in  = (j == 10) ? {4'd0, s3_rem} : rem_out[j][14:0];
                assign root_in = (j == 10) ? {5'd0, s3_root} : root_out[j];
                assign pair    = s3_rest[29-2*j -: 2];
            end else begin : stage4
                assign rem_in  = (j == 13) ? {1'd0, s4_rem} : rem_out[j][14:0];
                assign root_in = (j == 13) ? {2'd0, s4_root} : root_out[j];
                assign pair    = s4_rest[29-2*j -: 2];
            end

            // the masks let the early, narrow steps shrink to their real width
            wire [16:0] shifted = {rem_in[14:0], pair};
            wire [16:0] trial   = {root_in[14:0], 2'b01};
            wire [17:0] diff    = {1'b0, shifted} - {1'b0, trial};
            wire        bit_set = ~diff[17];
            wire [16:0] mask    = (17'd1 << (j + 2)) - 17'd1;

            assign rem_out[j+1]  = (bit_set ? diff[16:0] : shifted) & mask;
            assign root_out[j+1] = {root_in[13:0], bit_set};
        end
    endgenerate

    always @(posedge clk) begin
        s1_rem    <= rem_out[4][4:0];
        s1_root   <= root_out[4][3:0];
        s1_rest   <= clamped[21:0];
        s2_rem    <= rem_out[7][7:0];
        s2_root   <= root_out[7][6:0];
        s2_rest   <= s1_rest[15:0];
        s3_rem    <= rem_out[10][10:0];
        s3_root   <= root_out[10][9:0];
        s3_rest   <= s2_rest[9:0];
        s4_rem    <= rem_out[13][13:0];
        s4_root   <= root_out[13][12:0];
        s4_rest   <= s3_rest[3:0];
        root_done <= root_out[15];
    end

    // tap t leaves the root in slot 2, cycle DONE + t
    localparam DONE = START + ROOT_STAGES + 2 - SLOT_CYCLES;

    wire [3:0]  done_tap = slot_cycle - DONE[3:0];
    reg  [14:0] done [0:3];
    reg  [59:0] result;

    always @(posedge clk) begin
        if (done_tap == 4'd0)
            done[0] <= root_done;
        if (done_tap == 4'd1)
            done[1] <= root_done;
        if (done_tap == 4'd2)
            done[2] <= root_done;
        if (done_tap == 4'd3)
            done[3] <= root_done;
    end

    always @(posedge clk) begin
        if (slot_last)
            result <= {done[3], done[2], done[1], done[0]};
    end

    // y is twice the root, so bit 0 of every tap is zero
    assign fe_y = {result[59:45], 1'b0, result[44:30], 1'b0, result[29:15], 1'b0, result[14:0], 1'b0};

endmodule

module dnr_frontend #(
    parameter ENGINES = 12,
    parameter REC_W = 26
) (
    input  wire         clk,
    input  wire         scan_en,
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

    // registers before iterations 4, 7, 10 and 13 of the root
    localparam [14:0] BOUNDARY = 15'b010_0100_1001_0000;

    // register stages from the multiply-add to the root
    localparam ROOT_STAGES = 5;

    // taps are started so that the last one ends in the last cycle of slot 2 where slot 1 allows it
    localparam LATE_START = 2 * SLOT_CYCLES - ROOT_STAGES - 6;
    localparam START = (LATE_START > SLOT_CYCLES - 4) ? SLOT_CYCLES - 4 : (LATE_START < 0) ? 0 : LATE_START;

    localparam integer LAST_CYCLE = SLOT_CYCLES - 1;

    wire slot_last = (slot_cycle == LAST_CYCLE[3:0]);
    wire tag = rec_bus[REC_W + 3];

    // taps of the slot 1 pixel

    reg  [47:0] taps;
    wire        taps_clock;

    clock_gate u_taps_gate (
        .clk         (clk),
        .enable      (slot_last & rec_bus[0]),
        .test_enable (scan_en),
        .gclk        (taps_clock)
    );

    always @(posedge taps_clock) begin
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

    wire op_clock;

    clock_gate u_op_gate (
        .clk         (clk),
        .enable      (tap_load),
        .test_enable (scan_en),
        .gclk        (op_clock)
    );

    always @(posedge op_clock) begin
        op_x <= taps[tap*12 +: 12];
        op_a <= tag_a[tap*18 +: 18];
        op_b <= tag_b[tap*32 +: 32];
    end

    // multiply and add, then clamp in the first stage of the root

    wire [29:0] product = op_a * op_x;
    reg  [32:0] sum;

    always @(posedge clk) begin
        sum <= {3'b000, product} + {op_b[31], op_b};
    end

    wire [29:0] clamped = sum[32]        ? 30'd0 :
                          (|sum[31:30])  ? {30{1'b1}} :
                                           sum[29:0];

    // square root, restoring, one result bit an iteration

    wire [16:0] rem_out  [1:15];
    wire [14:0] root_out [1:15];
    wire [14:0] rem_in   [0:14];
    wire [14:0] root_in  [0:14];
    wire [29:0] rest     [0:14];
    reg  [14:0] root_done;

    assign rem_in[0]  = 15'd0;
    assign root_in[0] = 15'd0;
    assign rest[0]    = clamped;

    genvar j;
    generate
        for (j = 0; j < 15; j = j + 1) begin : iteration
            if (j > 0 && BOUNDARY[j]) begin : stage
                // after iteration j-1 the remainder fits j+1 bits and the root j bits
                reg [j:0]      rem;
                reg [j-1:0]    root;
                reg [29-2*j:0] low;

                always @(posedge clk) begin
                    rem  <= rem_out[j][j:0];
                    root <= root_out[j][j-1:0];
                    low  <= rest[j-1][29-2*j:0];
                end

                assign rem_in[j]  = {{(14-j){1'b0}}, rem};
                assign root_in[j] = {{(15-j){1'b0}}, root};
                assign rest[j]    = {{(2*j){1'b0}}, low};
            end else if (j > 0) begin : chain
                assign rem_in[j]  = rem_out[j][14:0];
                assign root_in[j] = root_out[j];
                assign rest[j]    = rest[j-1];
            end

            // the masks let the early, narrow steps shrink to their real width
            wire [1:0]  pair    = rest[j][29-2*j -: 2];
            wire [16:0] shifted = {rem_in[j], pair};
            wire [16:0] trial   = {root_in[j], 2'b01};
            wire [17:0] diff    = {1'b0, shifted} - {1'b0, trial};
            wire        bit_set = ~diff[17];
            wire [16:0] mask    = (17'd1 << (j + 2)) - 17'd1;

            assign rem_out[j+1]  = (bit_set ? diff[16:0] : shifted) & mask;
            assign root_out[j+1] = {root_in[j][13:0], bit_set};
        end
    endgenerate

    always @(posedge clk) begin
        root_done <= root_out[15];
    end

    // tap t leaves the root in slot 2, cycle DONE + t
    localparam DONE = START + ROOT_STAGES + 2 - SLOT_CYCLES;

    wire [3:0]  done_tap = slot_cycle - DONE[3:0];
    wire [59:0] done;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : tap_done
            if (DONE + t == SLOT_CYCLES - 1) begin : direct
                // the last tap ends with the slot and goes straight into the result
                assign done[15*t +: 15] = root_done;
            end else begin : held
                reg  [14:0] root;
                wire        done_clock;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (done_tap == t),
                    .test_enable (scan_en),
                    .gclk        (done_clock)
                );

                always @(posedge done_clock) begin
                    root <= root_done;
                end

                assign done[15*t +: 15] = root;
            end
        end
    endgenerate

    reg  [59:0] result;
    wire        result_clock;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (slot_last),
        .test_enable (scan_en),
        .gclk        (result_clock)
    );

    always @(posedge result_clock) begin
        result <= done;
    end

    // y is twice the root, so bit 0 of every tap is zero
    assign fe_y = {result[59:45], 1'b0, result[44:30], 1'b0, result[29:15], 1'b0, result[14:0], 1'b0};

endmodule

module dnr_pool #(
    parameter ENGINES = 12
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire [3:0]    slot_cycle,
    input  wire          column_valid,
    input  wire          block_valid,
    input  wire          tap_tag,
    input  wire [255:0]  col_data,
    input  wire [19:0]   set0_thresh,
    input  wire [19:0]   set1_thresh,
    output wire [1279:0] blk_data,
    output wire [11:0]   blk_weight
);

    localparam SLOT_CYCLES = (84 + ENGINES - 1) / ENGINES;
    localparam LAST = SLOT_CYCLES - 1;
    localparam PRODUCT_FIRST = 1;
    localparam MULTIPLIERS = (64 + SLOT_CYCLES - PRODUCT_FIRST - 1) / (SLOT_CYCLES - PRODUCT_FIRST);
    localparam WINDOW_WRITE = 3 / ENGINES + 1;

    // With ten or more engines every row op reads its operands before the next column shifts into the
    // window, so the row ops read the window and the row buffer needs no copy.
    localparam ROW_FROM_WINDOW = (19 / ENGINES <= WINDOW_WRITE);

    // Buffers are numbered by stage: 0 column window, 1 row, 2 tap, 3 shrink, 4 inverse tap, 5 inverse row,
    // 6 inverse column, 7 output. Entry i of buffer b is stage_value[(b*64 + i)*20 +: 20], with
    // i = t*16 + r*4 + c.
    wire [8*1280-1:0]         stage_value;
    wire [ENGINES*80-1:0]     engine_result;
    wire [MULTIPLIERS*20-1:0] product;
    wire [11:0]               shrink_weight;

    // registered cycle decode
    // The slot cycle fans out to every operand select and buffer write, so each engine and each buffer
    // decodes its own copy one cycle ahead.
    wire [LAST:0] next_hot;

    genvar b;
    genvar i;
    genvar p;
    genvar e;
    genvar n;
    genvar l;

    generate
        for (n = 0; n <= LAST; n = n + 1) begin : decode
            localparam integer BEFORE = (n == 0) ? LAST : n - 1;
            assign next_hot[n] = (slot_cycle == BEFORE[3:0]);
        end
    endgenerate

    reg [LAST:0] control_hot;

    always @(posedge clk) begin
        if (rst)
            control_hot <= {{LAST{1'b0}}, 1'b1};
        else
            control_hot <= next_hot;
    end

    // block valid per stage
    reg  [7:2] valid_q;
    wire [7:1] stage_valid = {valid_q, block_valid};
    wire [7:1] move_enable = {stage_valid[6:1], column_valid};

    always @(posedge clk) begin
        if (rst)
            valid_q <= 6'd0;
        else if (control_hot[LAST])
            valid_q <= stage_valid[6:1];
    end

    // column window
    wire window_clock;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (column_valid && control_hot[WINDOW_WRITE]),
        .test_enable (scan_en),
        .gclk        (window_clock)
    );

    generate
        for (i = 0; i < 64; i = i + 1) begin : window
            wire [19:0] next;
            reg  [19:0] value;

            if (i % 4 == 3) begin : newest
                localparam RESULT = lane_base(entry_op(0, i), entry_lane(0, i));

                assign next = engine_result[RESULT +: 20];
            end else begin : shift
                assign next = stage_value[(i+1)*20 +: 20];
            end

            always @(posedge window_clock) begin
                value <= next;
            end

            assign stage_value[i*20 +: 20] = value;
        end
    endgenerate

    // stage buffers
    generate
        for (b = 1; b < 8; b = b + 1) begin : stage
            localparam [31:0] USED = used_patterns(b);
            localparam PATTERNS = bank_index(USED, 32);
            localparam MOVES = !(b == 1 && ROW_FROM_WINDOW);

            wire [PATTERNS-1:0] gclk;
            reg  [LAST:0]       hot;

            always @(posedge clk) begin
                if (rst)
                    hot <= {{LAST{1'b0}}, 1'b1};
                else
                    hot <= next_hot;
            end

            wire first = hot[0];
            wire last = hot[LAST];

            // one clock gate for each set of entries with the same write cycles
            for (p = 0; p < 32; p = p + 1) begin : bank
                if (USED[p]) begin : used
                    localparam OWN = p % 16;
                    localparam LATE = p / 16;
                    localparam BANK = bank_index(USED, p);

                    wire own_write = (OWN != 0) && hot[OWN] && stage_valid[b];
                    wire late_write = (LATE != 0) && first && stage_valid[b];

                    clock_gate u_gate (
                        .clk         (clk),
                        .enable      ((MOVES && last && move_enable[b]) || own_write || late_write),
                        .test_enable (scan_en),
                        .gclk        (gclk[BANK])
                    );
                end
            end

            // entries take the move in the last cycle, their own result before it, and a late result
            // of the previous stage in cycle 0
            for (i = 0; i < 64; i = i + 1) begin : entry
                localparam PATTERN = entry_pattern(b, i);
                localparam OWN = PATTERN % 16;
                localparam LATE = PATTERN / 16;
                localparam PREVIOUS_OP = entry_op(b - 1, i);
                localparam MOVE_RESULT = has_ops(b - 1) && op_cycle(PREVIOUS_OP) == LAST - 1;
                localparam MOVE_PRODUCT = (b == 4) && product_cycle(i) == LAST;
                localparam OWN_RESULT = lane_base(entry_op(b, i), entry_lane(b, i));
                localparam PREVIOUS_RESULT = lane_base(PREVIOUS_OP, entry_lane(b - 1, i));

                wire [19:0] next;
                reg  [19:0] value;

                if (!MOVES) begin : own_in_place
                    assign next = engine_result[OWN_RESULT +: 20];
                end else begin : moving
                    wire [19:0] move_source;

                    if (MOVE_RESULT) begin : move_result
                        assign move_source = engine_result[PREVIOUS_RESULT +: 20];
                    end else if (MOVE_PRODUCT) begin : move_product
                        assign move_source = product[(i % MULTIPLIERS)*20 +: 20];
                    end else begin : move_copy
                        assign move_source = stage_value[((b-1)*64 + i)*20 +: 20];
                    end

                    if (OWN != 0 && b == 3) begin : own_product
                        assign next = last ? move_source : product[(i % MULTIPLIERS)*20 +: 20];
                    end else if (OWN != 0 && LATE != 0) begin : own_and_late
                        assign next = last ? move_source :
                                      first ? engine_result[PREVIOUS_RESULT +: 20] :
                                      engine_result[OWN_RESULT +: 20];
                    end else if (OWN != 0) begin : own_only
                        assign next = last ? move_source : engine_result[OWN_RESULT +: 20];
                    end else if (LATE != 0) begin : late_only
                        assign next = last ? move_source : engine_result[PREVIOUS_RESULT +: 20];
                    end else begin : move_only
                        assign next = move_source;
                    end
                end

                localparam BANK = bank_index(USED, PATTERN);

                wire entry_clock = gclk[BANK];

                always @(posedge entry_clock) begin
                    value <= next;
                end

                assign stage_value[(b*64 + i)*20 +: 20] = value;
            end
        end
    endgenerate

    // engines and their operand selects
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine
            wire [SLOT_CYCLES*80-1:0]     candidates;
            wire [(SLOT_CYCLES+1)*80-1:0] gathered;
            wire [LAST:0]                 inverse_map;
            reg  [LAST:0]                 select;
            reg                           inverse;

            always @(posedge clk) begin
                if (rst) begin
                    select <= {{LAST{1'b0}}, 1'b1};
                    inverse <= inverse_map[0];
                end else begin
                    select <= next_hot;
                    inverse <= |(inverse_map & next_hot);
                end
            end

            assign gathered[79:0] = 80'd0;

            for (n = 0; n <= LAST; n = n + 1) begin : slot
                localparam OP = n * ENGINES + e;
                localparam BUFFER = (op_buffer(OP) == 1 && ROW_FROM_WINDOW) ? 0 : op_buffer(OP);

                if (OP < 84) begin : used
                    for (l = 0; l < 4; l = l + 1) begin : lane
                        if (OP < 4) begin : column
                            assign candidates[(n*4 + l)*20 +: 20] = {4'd0, col_data[(OP*4 + l)*16 +: 16]};
                        end else begin : block
                            assign candidates[(n*4 + l)*20 +: 20] = stage_value[(BUFFER*64 + op_entry(OP, l))*20 +: 20];
                        end
                    end
                    assign inverse_map[n] = (op_buffer(OP) >= 4);
                end else begin : idle
                    assign candidates[n*80 +: 80] = 80'd0;
                    assign inverse_map[n] = 1'b0;
                end

                assign gathered[(n+1)*80 +: 80] = gathered[n*80 +: 80] | (candidates[n*80 +: 80] & {80{select[n]}});
            end

            dnr_engine u_engine (
                .clk     (clk),
                .inverse (inverse),
                .operand (gathered[SLOT_CYCLES*80 +: 80]),
                .result  (engine_result[e*80 +: 80])
            );
        end
    endgenerate

    // shrink
    // The threshold of the block in the tap stage is registered ahead of the compare in the last
    // cycle, since it reaches all 63 comparators.
    reg [19:0] threshold;

    always @(posedge clk) begin
        threshold <= tap_tag ? set1_thresh : set0_thresh;
    end

    dnr_shrink #(
        .SLOT_CYCLES   (SLOT_CYCLES),
        .PRODUCT_FIRST (PRODUCT_FIRST),
        .MULTIPLIERS   (MULTIPLIERS)
    ) u_shrink (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .slot_cycle   (slot_cycle),
        .tap_valid    (stage_valid[2]),
        .shrink_valid (stage_valid[3]),
        .threshold    (threshold),
        .tap_values   (stage_value[2*1280 + 20 +: 1260]),
        .coefficients (stage_value[3*1280 +: 1280]),
        .product      (product),
        .weight       (shrink_weight)
    );

    // weight of the block in each later stage
    wire [5*12-1:0] weight_pipe;

    assign weight_pipe[11:0] = shrink_weight;

    generate
        for (b = 4; b < 8; b = b + 1) begin : weight_stage
            wire       gclk;
            reg [11:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (control_hot[LAST] && stage_valid[b-1]),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            always @(posedge gclk) begin
                value <= weight_pipe[(b-4)*12 +: 12];
            end

            assign weight_pipe[(b-3)*12 +: 12] = value;
        end
    endgenerate

    assign blk_data = stage_value[7*1280 +: 1280];
    assign blk_weight = weight_pipe[4*12 +: 12];

    // schedule: op k runs on engine k mod ENGINES in cycle k div ENGINES
    function integer op_cycle;
        input integer op;
        begin
            op_cycle = op / ENGINES;
        end
    endfunction

    // forward results leave the engine as X0, X3, X1, X2
    function integer lane_base;
        input integer op;
        input integer lane;
        integer place;
        begin
            if (op_buffer(op) >= 4 || lane == 0)
                place = lane;
            else if (lane == 1)
                place = 2;
            else if (lane == 2)
                place = 3;
            else
                place = 1;
            lane_base = ((op % ENGINES) * 4 + place) * 20;
        end
    endfunction

    function has_ops;
        input integer buffer;
        begin
            has_ops = (buffer == 1 || buffer == 2 || buffer == 4 || buffer == 5 || buffer == 6);
        end
    endfunction

    function integer op_buffer;
        input integer op;
        begin
            if (op < 4)
                op_buffer = 0;
            else if (op < 20)
                op_buffer = 1;
            else if (op < 36)
                op_buffer = 2;
            else if (op < 52)
                op_buffer = 4;
            else if (op < 68)
                op_buffer = 5;
            else
                op_buffer = 6;
        end
    endfunction

    function integer first_op;
        input integer buffer;
        begin
            if (buffer == 1)
                first_op = 4;
            else if (buffer == 2)
                first_op = 20;
            else if (buffer == 4)
                first_op = 36;
            else if (buffer == 5)
                first_op = 52;
            else if (buffer == 6)
                first_op = 68;
            else
                first_op = 0;
        end
    endfunction

    // column ops run along r, row ops along c, tap ops along t
    function integer op_entry;
        input integer op;
        input integer lane;
        integer buffer;
        integer m;
        begin
            buffer = op_buffer(op);
            m = op - first_op(buffer);
            if (buffer == 0)
                op_entry = m * 16 + lane * 4 + 3;
            else if (buffer == 1 || buffer == 5)
                op_entry = m * 4 + lane;
            else if (buffer == 2 || buffer == 4)
                op_entry = lane * 16 + m;
            else
                op_entry = (m / 4) * 16 + lane * 4 + m % 4;
        end
    endfunction

    function integer entry_op;
        input integer buffer;
        input integer entry;
        integer base;
        begin
            base = first_op(buffer);
            if (buffer == 0)
                entry_op = entry / 16;
            else if (buffer == 1 || buffer == 5)
                entry_op = base + entry / 4;
            else if (buffer == 2 || buffer == 4)
                entry_op = base + entry % 16;
            else if (buffer == 6)
                entry_op = base + (entry / 16) * 4 + entry % 4;
            else
                entry_op = 0;
        end
    endfunction

    function integer entry_lane;
        input integer buffer;
        input integer entry;
        begin
            if (buffer == 1 || buffer == 5)
                entry_lane = entry % 4;
            else if (buffer == 2 || buffer == 4)
                entry_lane = entry / 16;
            else
                entry_lane = (entry / 4) % 4;
        end
    endfunction

    function integer product_cycle;
        input integer entry;
        begin
            product_cycle = PRODUCT_FIRST + entry / MULTIPLIERS;
        end
    endfunction

    // write cycles of an entry: its own stage's result before the last cycle, a late result of the
    // previous stage in cycle 0, and the move in the last cycle
    function integer entry_pattern;
        input integer buffer;
        input integer entry;
        integer own;
        integer late;
        begin
            own = 0;
            late = 0;
            if (has_ops(buffer))
                own = op_cycle(entry_op(buffer, entry)) + 1;
            else if (buffer == 3)
                own = product_cycle(entry);
            if (own >= LAST)
                own = 0;
            if (has_ops(buffer - 1) && op_cycle(entry_op(buffer - 1, entry)) == LAST)
                late = 1;
            entry_pattern = own + 16 * late;
        end
    endfunction

    // write patterns that the entries of a stage use, one bit each
    function [31:0] used_patterns;
        input integer buffer;
        integer entry;
        begin
            used_patterns = 32'd0;
            for (entry = 0; entry < 64; entry = entry + 1)
                used_patterns = used_patterns | (32'd1 << entry_pattern(buffer, entry));
        end
    endfunction

    // a pattern's clock gate is numbered by the used patterns below it
    function integer bank_index;
        input [31:0] used;
        input integer pattern;
        integer other;
        begin
            bank_index = 0;
            for (other = 0; other < pattern; other = other + 1)
                bank_index = bank_index + ((used >> other) & 1);
        end
    endfunction

endmodule

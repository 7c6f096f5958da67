module dnr_shrink #(
    parameter SLOT_CYCLES = 7,
    parameter PRODUCT_FIRST = 1,
    parameter MULTIPLIERS = 11
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      scan_en,
    input  wire [3:0]                slot_cycle,
    input  wire                      tap_valid,
    input  wire                      shrink_valid,
    input  wire [19:0]               threshold,
    input  wire [1279:20]            tap_values,
    input  wire [1279:0]             coefficients,
    output wire [MULTIPLIERS*20-1:0] product,
    output wire [11:0]               weight
);

    localparam LAST = SLOT_CYCLES - 1;

    genvar i;
    genvar m;
    genvar n;
    genvar level;

    // registered cycle decode, one copy for the control and one for each group of four multipliers
    localparam GROUPS = (MULTIPLIERS + 3) / 4;

    wire [LAST:0] next_hot;

    generate
        for (n = 0; n <= LAST; n = n + 1) begin : decode
            localparam integer BEFORE = (n == 0) ? LAST : n - 1;
            assign next_hot[n] = (slot_cycle == BEFORE[3:0]);
        end
    endgenerate

    reg [LAST:0] hot;

    always @(posedge clk) begin
        if (rst)
            hot <= {{LAST{1'b0}}, 1'b1};
        else
            hot <= next_hot;
    end

    // threshold
    // The compare runs in the last cycle of the tap stage on its final values, so the kept flags are
    // ready when the block enters the shrink stage.
    wire [63:1] kept_next;

    generate
        for (i = 1; i < 64; i = i + 1) begin : compare
            wire [19:0] value = tap_values[i*20 +: 20];
            wire [19:0] magnitude = value[19] ? 20'd0 - value : value;
            assign kept_next[i] = magnitude >= threshold;
        end
    endgenerate

    wire kept_clock;
    reg  [63:1] kept;

    clock_gate u_kept_gate (
        .clk         (clk),
        .enable      (tap_valid && hot[LAST]),
        .test_enable (scan_en),
        .gclk        (kept_clock)
    );

    always @(posedge kept_clock) begin
        kept <= kept_next;
    end

    // surviving count, less the DC
    wire [63*6-1:0] tally;

    generate
        for (i = 0; i < 32; i = i + 1) begin : pair
            if (i == 0) begin : dc
                assign tally[5:0] = {5'd0, kept[1]};
            end else begin : ac
                assign tally[i*6 +: 6] = {5'd0, kept[2*i]} + {5'd0, kept[2*i+1]};
            end
        end
        for (level = 1; level < 6; level = level + 1) begin : adder_level
            for (i = 0; i < (32 >> level); i = i + 1) begin : node
                localparam SOURCE = 64 - (64 >> (level - 1));
                localparam TARGET = 64 - (64 >> level);
                assign tally[(TARGET+i)*6 +: 6] = tally[(SOURCE+2*i)*6 +: 6] + tally[(SOURCE+2*i+1)*6 +: 6];
            end
        end
    endgenerate

    // weight table, round(2048 / n) for n = count + 1, looked up in the first cycle of the shrink stage
    wire [64*12-1:0] weight_table;

    generate
        for (i = 0; i < 64; i = i + 1) begin : table_entry
            localparam integer WEIGHT = (4096 / (i + 1) + 1) / 2;
            assign weight_table[i*12 +: 12] = WEIGHT[11:0];
        end
    endgenerate

    wire [11:0] weight_next = weight_table[tally[62*6 +: 6]*12 +: 12];

    wire weight_clock;

    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (shrink_valid && hot[0]),
        .test_enable (scan_en),
        .gclk        (weight_clock)
    );

    // The weight reaches every product bit, so each group of four multipliers has its own copy.
    wire [GROUPS*12-1:0] weight_copies;

    generate
        for (i = 0; i < GROUPS; i = i + 1) begin : weight_copy
            reg [11:0] value;

            always @(posedge weight_clock) begin
                value <= weight_next;
            end

            assign weight_copies[i*12 +: 12] = value;
        end
    endgenerate

    assign weight = weight_copies[11:0];

    // products, group j in cycle PRODUCT_FIRST + j
    wire operand_clock;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (shrink_valid),
        .test_enable (scan_en),
        .gclk        (operand_clock)
    );

    wire [GROUPS*SLOT_CYCLES-1:0] group_select;

    generate
        for (i = 0; i < GROUPS; i = i + 1) begin : group
            reg [LAST:0] select;

            always @(posedge clk) begin
                if (rst)
                    select <= {{LAST{1'b0}}, 1'b1};
                else
                    select <= next_hot;
            end

            assign group_select[i*SLOT_CYCLES +: SLOT_CYCLES] = select;
        end

        for (m = 0; m < MULTIPLIERS; m = m + 1) begin : multiplier
            wire [LAST:0]                 select = group_select[(m/4)*SLOT_CYCLES +: SLOT_CYCLES];
            wire [(SLOT_CYCLES+1)*21-1:0] gathered;

            assign gathered[20:0] = 21'd0;

            // the coefficient is picked a cycle ahead of its product
            for (n = 0; n <= LAST; n = n + 1) begin : slot
                localparam ENTRY = (n + 1 - PRODUCT_FIRST) * MULTIPLIERS + m;

                wire [20:0] candidate;

                if (n + 1 >= PRODUCT_FIRST && n < LAST && ENTRY < 64) begin : used
                    if (ENTRY == 0) begin : dc
                        assign candidate = {1'b1, coefficients[19:0]};
                    end else begin : ac
                        assign candidate = {kept[ENTRY], coefficients[ENTRY*20 +: 20]};
                    end
                end else begin : idle
                    assign candidate = 21'd0;
                end

                assign gathered[(n+1)*21 +: 21] = gathered[n*21 +: 21] | (candidate & {21{select[n]}});
            end

            wire [20:0] selected = gathered[SLOT_CYCLES*21 +: 21];
            reg signed [19:0] coefficient;

            always @(posedge operand_clock) begin
                coefficient <= selected[20] ? selected[19:0] : 20'd0;
            end

            wire signed [12:0] factor = {1'b0, weight_copies[(m/4)*12 +: 12]};
            wire signed [30:0] scaled = coefficient * factor + 31'sd1024;

            assign product[m*20 +: 20] = scaled[30:11];
        end
    endgenerate

endmodule

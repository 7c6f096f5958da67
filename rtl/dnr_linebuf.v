module dnr_linebuf #(
    parameter ENGINES = 12,
    parameter REC_W = 26
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire [3:0]           slot_cycle,
    input  wire [REC_W*13-1:0]  rec_bus,
    input  wire [63:0]          fe_y,

    output reg  [3:0]           lb_ce,
    output reg                  lb_we,
    output reg  [7:0]           lb_addr,
    output wire [127:0]         lb_wdata,
    input  wire [511:0]         lb_rdata,

    output wire [255:0]         col_data
);

    localparam SLOT_CYCLES = (84 + ENGINES - 1) / ENGINES;

    localparam integer LAST_CYCLE = SLOT_CYCLES - 1;

    wire slot_last = (slot_cycle == LAST_CYCLE[3:0]);

    // pixel flag and position at offsets 1, 2 and 3
    wire       pix1 = rec_bus[REC_W*1];
    wire [9:0] x1   = rec_bus[REC_W*1+7 +: 10];
    wire [8:0] y1   = rec_bus[REC_W*1+17 +: 9];
    wire       pix2 = rec_bus[REC_W*2];
    wire [2:0] x2   = rec_bus[REC_W*2+7 +: 3];
    wire [8:0] y2   = rec_bus[REC_W*2+17 +: 9];
    wire       pix3 = rec_bus[REC_W*3];
    wire [9:0] x3   = rec_bus[REC_W*3+7 +: 10];
    wire [8:0] y3   = rec_bus[REC_W*3+17 +: 9];

    // a pair is read by its first pixel once rows y-3..y-1 exist, and written by its second
    wire read1  = pix1 & ~x1[0] & ((|y1[8:2]) | (&y1[1:0]));
    wire read2  = pix2 & ~x2[0] & ((|y2[8:2]) | (&y2[1:0]));
    wire write3 = pix3 & x3[0];

    // residues of 3 stand for 0 until the last add, which has one operand of at most 1
    function [1:0] residue_add;
        input [1:0] a;
        input [1:0] b;
        reg   [2:0] sum;
        begin
            sum = {1'b0, a} + {1'b0, b};
            residue_add = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
        end
    endfunction

    // 4 = 1 mod 3, so the base-4 digits of the row add up to its residue
    function [1:0] mod3;
        input [8:0] value;
        begin
            mod3 = residue_add(residue_add(residue_add(value[1:0], value[3:2]), residue_add(value[5:4], value[7:6])),
                               {1'b0, value[8]});
        end
    endfunction

    // word address is row slot * 80 + x div 8, so its upper nibble is row slot * 5 + x[9:7]
    function [7:0] word_address;
        input [1:0] row_slot;
        input [6:0] column;
        reg   [3:0] base;
        begin
            base = (row_slot == 2'd2) ? 4'd10 : (row_slot == 2'd1) ? 4'd5 : 4'd0;
            word_address = {base + {1'b0, column[6:4]}, column[3:0]};
        end
    endfunction

    // row slots of the offset 1 and 3 pixels, a cycle ahead of their use
    reg [1:0] row_slot1;
    reg [1:0] row_slot3;

    always @(posedge clk) begin
        row_slot1 <= mod3(y1);
        row_slot3 <= mod3(y3);
    end

    wire [7:0] first_read = word_address(row_slot1, x1[9:3]);
    wire [7:0] write_addr = word_address(row_slot3, x3[9:3]);

    // next row slot of a read burst: +80, wrapping at 240
    wire [3:0] upper     = lb_addr[7:4];
    wire [3:0] upper_next = (upper >= 4'd10) ? upper - 4'd10 : upper + 4'd5;
    wire       reading   = (|lb_ce) & ~lb_we;

    // macro inputs, straight from these registers

    always @(posedge clk) begin
        if (rst) begin
            lb_ce <= 4'd0;
            lb_we <= 1'b0;
        end else if (slot_last & read1) begin
            lb_ce <= 4'd1 << x1[2:1];
            lb_we <= 1'b0;
        end else if (((slot_cycle == 4'd0) | (slot_cycle == 4'd1)) & reading) begin
            lb_ce <= lb_ce;
            lb_we <= 1'b0;
        end else if ((slot_cycle == 4'd2) & write3) begin
            lb_ce <= 4'd1 << x3[2:1];
            lb_we <= 1'b1;
        end else begin
            lb_ce <= 4'd0;
            lb_we <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (slot_last)
            lb_addr <= first_read;
        else if ((slot_cycle == 4'd0) | (slot_cycle == 4'd1))
            lb_addr <= {upper_next, lb_addr[3:0]};
        else if (slot_cycle == 4'd2)
            lb_addr <= write_addr;
    end

    // row y of the first pixel waits for the second; the front end holds the second through slot 3
    reg  [59:0] first_y;
    wire        first_clock;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (slot_last & pix3 & ~x3[0]),
        .test_enable (scan_en),
        .gclk        (first_clock)
    );

    always @(posedge first_clock) begin
        first_y <= {fe_y[63:49], fe_y[47:33], fe_y[31:17], fe_y[15:1]};
    end

    assign lb_wdata = {fe_y,
                       first_y[59:45], 1'b0, first_y[44:30], 1'b0,
                       first_y[29:15], 1'b0, first_y[14:0], 1'b0};

    // read data: rows y-3, y-2, y-1 arrive in cycles 2, 3, 4 of slot 2
    wire [127:0] word = lb_rdata[x2[2:1]*128 +: 128];

    // bit 0 of every stored tap is zero, so it is not kept
    wire [59:0] word_low  = {word[63:49],  word[47:33],  word[31:17],  word[15:1]};
    wire [59:0] word_high = {word[127:113], word[111:97], word[95:81], word[79:65]};

    wire [59:0] col_rows [0:2];
    wire        col_clock;

    clock_gate u_col_gate (
        .clk         (clk),
        .enable      (slot_last & pix2),
        .test_enable (scan_en),
        .gclk        (col_clock)
    );

    genvar r;
    generate
        for (r = 0; r < 3; r = r + 1) begin : row
            reg  [59:0] low;
            reg  [59:0] high;
            reg  [59:0] column;
            wire        arrive_clock;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (read2 & (slot_cycle == r + 2)),
                .test_enable (scan_en),
                .gclk        (arrive_clock)
            );

            always @(posedge arrive_clock) begin
                low  <= word_low;
                high <= word_high;
            end

            // the second pixel of a pair can follow the first directly, so its half is copied out
            // before the next pair's reads arrive
            always @(posedge col_clock) begin
                column <= x2[0] ? high : low;
            end

            assign col_rows[r] = column;
        end
    endgenerate

    // column assembly for slot 3: tap t, row r at bits (4t + r) * 16
    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : tap
            assign col_data[(4*t+0)*16 +: 16] = {col_rows[0][15*t +: 15], 1'b0};
            assign col_data[(4*t+1)*16 +: 16] = {col_rows[1][15*t +: 15], 1'b0};
            assign col_data[(4*t+2)*16 +: 16] = {col_rows[2][15*t +: 15], 1'b0};
            assign col_data[(4*t+3)*16 +: 16] = fe_y[16*t +: 16];
        end
    endgenerate

endmodule

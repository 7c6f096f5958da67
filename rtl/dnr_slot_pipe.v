module dnr_slot_pipe #(
    parameter ENGINES = 12,
    parameter REC_W = 26,
    parameter DEPTH = 13
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     scan_en,
    input  wire [3:0]               slot_cycle,
    input  wire [REC_W-1:0]         rec_issue,
    output wire [REC_W*DEPTH-1:0]   rec_bus
);

    localparam SLOT_CYCLES = (84 + ENGINES - 1) / ENGINES;

    // flag bits pix..sof are reset, position bits are not
    localparam FLAGS = 7;

    localparam integer LAST_CYCLE = SLOT_CYCLES - 1;

    wire slot_last = (slot_cycle == LAST_CYCLE[3:0]);

    // every stage moves at the slot boundary, so one gate serves the whole pipeline
    wire pipe_clock;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_last | rst),
        .test_enable (scan_en),
        .gclk        (pipe_clock)
    );

    assign rec_bus[REC_W-1:0] = rec_issue;

    genvar k;
    generate
        for (k = 1; k < DEPTH; k = k + 1) begin : stage
            reg [FLAGS-1:0]       flags;
            reg [REC_W-1:FLAGS]   position;

            always @(posedge pipe_clock) begin
                if (rst)
                    flags <= {FLAGS{1'b0}};
                else
                    flags <= rec_bus[REC_W*(k-1) +: FLAGS];
            end

            always @(posedge pipe_clock) begin
                position <= rec_bus[REC_W*(k-1)+FLAGS +: REC_W-FLAGS];
            end

            assign rec_bus[REC_W*k +: REC_W] = {position, flags};
        end
    endgenerate

endmodule

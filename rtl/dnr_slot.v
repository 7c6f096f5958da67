module dnr_slot #(
    parameter ENGINES = 12
) (
    input  wire       clk,
    input  wire       rst,
    output reg  [3:0] slot_cycle,
    output reg        slot_start
);

    localparam SLOT_CYCLES = (84 + ENGINES - 1) / ENGINES;

    localparam integer LAST_CYCLE = SLOT_CYCLES - 1;

    wire slot_last = (slot_cycle == LAST_CYCLE[3:0]);

    always @(posedge clk) begin
        if (rst) begin
            slot_cycle <= 4'd0;
            slot_start <= 1'b1;
        end else begin
            slot_cycle <= slot_last ? 4'd0 : slot_cycle + 4'd1;
            slot_start <= slot_last;
        end
    end

endmodule

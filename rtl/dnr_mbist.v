module dnr_mbist (
  input clk,
  input rst,
  input mbist_req,
  output reg mbist_quiesce,
  input core_idle,
  output reg bist_sel,
  output reg bist_ce,
  output reg bist_we,
  output reg [7:0] bist_addr,
  output reg bist_pattern,
  output reg bist_checker,
  output reg bist_cmp,
  output reg bist_clear,
  input [11:0] bist_fail,
  input [95:0] bist_fail_addr,
  output reg mbist_done,
  output [109:0] mbist_result
);

  localparam IDLE = 3'd0;
  localparam QUIESCE = 3'd1;
  localparam CLEAR = 3'd2;
  localparam RUN = 3'd3;
  localparam FLUSH = 3'd4;
  localparam FINISH = 3'd5;
  localparam DONE = 3'd6;
  localparam RELEASE = 3'd7;

  wire request;
  reg [2:0] state;
  reg [2:0] element;
  reg phase;
  reg [7:0] count;
  reg background;
  reg pass;

  wire last_address;
  wire last_op;
  wire read_op;
  wire op_data;
  wire descending;

  genvar m;

  sync_level #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d(mbist_req),
    .q(request)
  );

  // march c- elements: 0 w0, 1 r0 w1, 2 r1 w0, 3 r0 w1 down, 4 r1 w0 down, 5 r0
  assign read_op = (element == 3'd5) | (element != 3'd0 & ~phase);
  assign op_data = read_op ? (element == 3'd2 | element == 3'd4) : (element == 3'd1 | element == 3'd3);
  assign descending = element == 3'd3 | element == 3'd4;
  assign last_address = count == 8'd255;
  assign last_op = last_address & element == 3'd5 & background;

  // sequencer
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      count <= 8'd0;
      background <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request)
            state <= QUIESCE;
        end
        QUIESCE: begin
          if (!request)
            state <= RELEASE;
          else if (core_idle)
            state <= CLEAR;
        end
        CLEAR: begin
          element <= 3'd0;
          phase <= 1'b0;
          count <= 8'd0;
          background <= 1'b0;
          if (!request)
            state <= RELEASE;
          else
            state <= RUN;
        end
        RUN: begin
          if (!request) begin
            state <= RELEASE;
          end else if (read_op & element != 3'd5) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            count <= count + 8'd1;
            if (last_address) begin
              element <= element == 3'd5 ? 3'd0 : element + 3'd1;
              if (element == 3'd5)
                background <= 1'b1;
              if (last_op)
                state <= FLUSH;
            end
          end
        end
        FLUSH: begin
          count <= count + 8'd1;
          if (!request)
            state <= RELEASE;
          else if (count == 8'd7)
            state <= FINISH;
        end
        FINISH: begin
          if (!request)
            state <= RELEASE;
          else
            state <= DONE;
        end
        DONE: begin
          if (!request)
            state <= RELEASE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // broadcast bus
  // quiesce falls with the wrappers' local select, one cycle after bist_sel, so the
  // core never reaches a macro that is still in a bist access
  always @(posedge clk) begin
    if (rst) begin
      mbist_quiesce <= 1'b0;
      bist_sel <= 1'b0;
      bist_ce <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      mbist_quiesce <= state != IDLE | request;
      bist_sel <= state == CLEAR | state == RUN | state == FLUSH | state == FINISH | state == DONE;
      bist_ce <= state == RUN & request;
      bist_cmp <= state == RUN & request & read_op;
      bist_clear <= state == CLEAR;
    end
  end

  always @(posedge clk) begin
    bist_we <= ~read_op;
    bist_addr <= descending ? ~count : count;
    bist_pattern <= op_data;
    bist_checker <= background;
  end

  // result
  always @(posedge clk) begin
    if (rst) begin
      pass <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      if (state == FINISH)
        pass <= ~|bist_fail;
      mbist_done <= (state == FINISH | state == DONE) & request;
    end
  end

  assign mbist_result[0] = mbist_done;
  assign mbist_result[1] = pass;

  generate
    for (m = 0; m < 12; m = m + 1) begin : g_result
      assign mbist_result[9 * m + 2] = bist_fail[m];
      assign mbist_result[9 * m + 10 : 9 * m + 3] = bist_fail_addr[8 * m +: 8];
    end
  endgenerate

endmodule

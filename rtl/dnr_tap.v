module dnr_tap (
  input tck,
  input trst_n,
  input tms,
  input tdi,
  output reg tdo,
  output reg test_mode,
  output reg mbist_req,
  input mbist_done,
  input [109:0] mbist_result
);

  localparam EXIT2_DR = 4'h0;
  localparam EXIT1_DR = 4'h1;
  localparam SHIFT_DR = 4'h2;
  localparam PAUSE_DR = 4'h3;
  localparam SELECT_IR = 4'h4;
  localparam UPDATE_DR = 4'h5;
  localparam CAPTURE_DR = 4'h6;
  localparam SELECT_DR = 4'h7;
  localparam EXIT2_IR = 4'h8;
  localparam EXIT1_IR = 4'h9;
  localparam SHIFT_IR = 4'hA;
  localparam PAUSE_IR = 4'hB;
  localparam IDLE = 4'hC;
  localparam UPDATE_IR = 4'hD;
  localparam CAPTURE_IR = 4'hE;
  localparam RESET = 4'hF;

  localparam IDCODE = 4'b0010;
  localparam SCAN_MODE = 4'b1000;
  localparam MBIST_RUN = 4'b1001;
  localparam MBIST_RESULT = 4'b1010;

  localparam [31:0] ID_VALUE = 32'h1D0E1001;

  // version: bits 31:28 of the IDCODE, set in metal
  wire [3:0] version;

  genvar version_bit;
  generate
    for (version_bit = 0; version_bit < 4; version_bit = version_bit + 1) begin : g_version
      dnr_rev_tie #(.VALUE(ID_VALUE[28 + version_bit])) u_rev (.value(version[version_bit]));
    end
  endgenerate

  reg [3:0] state;
  reg [3:0] next_state;
  reg [3:0] instruction;
  reg [3:0] ir_shift;
  reg [109:0] dr_shift;
  reg bypass;
  reg run_pending;
  reg [109:0] held_result;

  wire done_seen;
  wire update_run;
  wire run_busy;
  wire serial_out;

  // state machine
  always @(*) begin
    case (state)
      RESET: next_state = tms ? RESET : IDLE;
      IDLE: next_state = tms ? SELECT_DR : IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : IDLE;
      SELECT_IR: next_state = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= RESET;
    else
      state <= next_state;
  end

  // instruction register
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= 4'b0001;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      test_mode <= 1'b0;
    end else if (state == RESET) begin
      instruction <= IDCODE;
      test_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode <= ir_shift == SCAN_MODE;
    end
  end

  // data registers
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      bypass <= 1'b0;
    else if (state == CAPTURE_DR)
      bypass <= 1'b0;
    else if (state == SHIFT_DR)
      bypass <= tdi;
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 110'd0;
    end else if (state == CAPTURE_DR) begin
      if (instruction == IDCODE)
        dr_shift <= {78'd0, version, ID_VALUE[27:0]};
      else
        dr_shift <= held_result;
    end else if (state == SHIFT_DR) begin
      if (instruction == IDCODE)
        dr_shift <= {78'd0, tdi, dr_shift[31:1]};
      else
        dr_shift <= {tdi, dr_shift[109:1]};
    end
  end

  assign serial_out = instruction == IDCODE | instruction == MBIST_RESULT ? dr_shift[0] : bypass;

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= serial_out;
    else
      tdo <= 1'b0;
  end

  // mbist handshake
  sync_level #(.WIDTH(1)) u_done_sync (
    .clk(tck),
    .d(mbist_done),
    .q(done_seen)
  );

  // a run is requested again only after done has fallen, and an update during
  // a run only clears the held result, so a result is never taken from an
  // earlier run
  assign update_run = state == UPDATE_IR & ir_shift == MBIST_RUN;
  assign run_busy = mbist_req & ~done_seen;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_pending <= 1'b0;
      mbist_req <= 1'b0;
    end else begin
      if (update_run & ~run_busy)
        run_pending <= 1'b1;
      else if (run_pending & ~mbist_req & ~done_seen)
        run_pending <= 1'b0;

      if (mbist_req & done_seen)
        mbist_req <= 1'b0;
      else if (run_pending & ~done_seen)
        mbist_req <= 1'b1;
    end
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      held_result <= 110'd0;
    else if (update_run)
      held_result <= 110'd0;
    else if (mbist_req & done_seen)
      held_result <= mbist_result;
  end

endmodule

// -----------------------------------------------------------------------------
// tl1_tap.sv    IEEE 1149.1 test access port with BIST registers
// -----------------------------------------------------------------------------

module tl1_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        core_rst,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Memory BIST
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic [11:0] mbist_fail
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1A71_1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic        bypass_shift;
  logic [31:0] idcode_shift;
  logic        control_shift;
  logic [12:0] status_shift;
  logic        done_sync;
  logic        done_status;
  logic        select_idcode;
  logic        select_control;
  logic        select_status;
  logic        dr_serial;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n acts directly, in both directions, so that the first tck edge after
  // release already leaves Test-Logic-Reset.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  // Shift registers are loaded at capture, so they need no reset and go on
  // the tck scan chain.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // Update on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  assign select_idcode  = (instruction == IR_IDCODE);
  assign select_control = (instruction == IR_MBIST_CTRL);
  assign select_status  = (instruction == IR_MBIST_STATUS);

  // ---------------------------------------------------------------------------
  // Done synchronizer
  // ---------------------------------------------------------------------------

  tl1_sync u_done_sync (
    .clk (tck),
    .rst (state == TEST_LOGIC_RESET),
    .d   (mbist_done),
    .q   (done_sync)
  );

  // Fail flags are stable once done is seen. Done also reads 0 while start is
  // low or the core reset is in effect, because the controller then clears the
  // flags before done_sync falls. core_rst is the tck copy of the core reset,
  // asserted as rst_n falls, so it blocks done ahead of that clear.
  assign done_status = done_sync && mbist_start && !core_rst;

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass_shift  <= 1'b0;
      idcode_shift  <= IDCODE_VALUE;
      control_shift <= mbist_start;
      status_shift  <= {mbist_fail & {12{done_status}}, done_status};
    end else if (state == SHIFT_DR) begin
      bypass_shift  <= tdi;
      idcode_shift  <= {tdi, idcode_shift[31:1]};
      control_shift <= tdi;
      status_shift  <= {tdi, status_shift[12:1]};
    end
  end

  // BIST start, updated on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_start <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      mbist_start <= 1'b0;
    else if (state == UPDATE_DR && select_control)
      mbist_start <= control_shift;
  end

  // ---------------------------------------------------------------------------
  // Serial output, on the falling edge
  // ---------------------------------------------------------------------------

  // Every other code selects BYPASS
  always_comb begin
    dr_serial = bypass_shift;
    if (select_idcode)
      dr_serial = idcode_shift[0];
    else if (select_control)
      dr_serial = control_shift;
    else if (select_status)
      dr_serial = status_shift[0];
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_serial;
    else
      tdo <= 1'b0;
  end

endmodule

// Test access port

module hogfish_tap
  import hogfish_pkg::*;
(
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_enable,

  input  logic       rst_n_pin,
  input  logic       ring_rst_n_pin,

  input  logic       status_done,
  input  logic       status_fail,
  input  logic [9:0] status_fail_macro,

  output logic       test_mode,
  output logic       mbist_start,
  output logic       tap_reset,
  output logic       core_hold,
  output logic       scan_hold,
  output logic       ring_hold
);

  typedef enum logic [3:0] {
    EXIT2_DR = 4'h0,
    EXIT1_DR = 4'h1,
    SHIFT_DR = 4'h2,
    PAUSE_DR = 4'h3,
    SELECT_IR = 4'h4,
    UPDATE_DR = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR = 4'h7,
    EXIT2_IR = 4'h8,
    EXIT1_IR = 4'h9,
    SHIFT_IR = 4'hA,
    PAUSE_IR = 4'hB,
    RUN_TEST_IDLE = 4'hC,
    UPDATE_IR = 4'hD,
    CAPTURE_IR = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic        test_mode_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_next;
  logic        scan_core;
  logic        scan_ring;
  logic        mbist_session;
  logic        core_clear_n;
  logic        ring_clear_n;
  logic        start_clear_n;

  // Step the state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      tap_reset <= 1'b1;
    end else begin
      state <= state_next;
      tap_reset <= (state_next == TEST_LOGIC_RESET);
    end
  end

  // Capture and shift the instruction
  always_comb begin
    ir_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_next = {tdi, ir_shift[3:1]};
    end
  end

  // Capture and shift the selected data register
  always_comb begin
    dr_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_next = IDCODE;
        IR_MBIST_STATUS: dr_next = {20'd0, status_fail_macro, status_fail, status_done};
        default: dr_next = '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_next = {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_next = {20'd0, tdi, dr_shift[11:1]};
        default: dr_next = {31'd0, tdi};
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      dr_shift <= '0;
    end else begin
      ir_shift <= ir_next;
      dr_shift <= dr_next;
    end
  end

  // Launch tdo on the rising edge. The chip's TAP or pad logic moves it to the falling edge at the pins.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo_enable <= (state_next == SHIFT_IR) || (state_next == SHIFT_DR);
      if (state_next == SHIFT_IR) begin
        tdo <= ir_next[0];
      end else if (state_next == SHIFT_DR) begin
        tdo <= dr_next[0];
      end
    end
  end

  // Load the instruction and its decoded modes on the edge that leaves Update-IR, keeping every TAP flop on the
  // rising edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state_next == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  always_comb begin
    test_mode_next = test_mode;
    if (state_next == TEST_LOGIC_RESET) begin
      test_mode_next = 1'b0;
    end else if (state == UPDATE_IR) begin
      test_mode_next = (ir_shift == IR_SCAN_MODE);
    end
  end

  // Keep test mode in a register of fixed name, since every timing mode holds its output by case analysis
  hogfish_test_register u_test_mode (
    .clk     (tck),
    .reset_n (trst_n),
    .d       (test_mode_next),
    .q       (test_mode)
  );

  // Raise the MBIST start level at Update-IR and drop it at the next Capture-IR, so loading MBIST_RUN again gives
  // a fresh start. A core reset drops it too, so that a run aborted by rst_n does not start again when the reset
  // ends while MBIST_RUN is still the current instruction.
  assign start_clear_n = trst_n && core_clear_n;

  always_ff @(posedge tck or negedge start_clear_n) begin
    if (!start_clear_n) begin
      mbist_start <= 1'b0;
    end else if (state_next == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_IR) begin
      mbist_start <= (ir_shift == IR_MBIST_RUN);
    end else if (state == CAPTURE_IR) begin
      mbist_start <= 1'b0;
    end
  end

  // Clear the holds only from the reset pins, and not while test_mode is set. A TAP reset must leave them set,
  // because only a real reset and the initialisation sweep remove what scan or MBIST left in the flops and tables.
  // The synchronized resets cannot do it, since the hold itself keeps them asserted.
  assign core_clear_n = rst_n_pin || test_mode;
  assign ring_clear_n = ring_rst_n_pin || test_mode;

  // Open the sessions one edge after the mode, so no hold term sees two inputs switch on one edge. The scan
  // session flag is held by case analysis outside scan, so it has a register of fixed name too.
  hogfish_test_register u_scan_core (
    .clk     (tck),
    .reset_n (core_clear_n),
    .d       (scan_core || test_mode),
    .q       (scan_core)
  );

  always_ff @(posedge tck or negedge core_clear_n) begin
    if (!core_clear_n) begin
      mbist_session <= 1'b0;
    end else begin
      mbist_session <= mbist_session || mbist_start;
    end
  end

  always_ff @(posedge tck or negedge ring_clear_n) begin
    if (!ring_clear_n) begin
      scan_ring <= 1'b0;
    end else begin
      scan_ring <= scan_ring || test_mode;
    end
  end

  // Hold from the start of a scan session and from the MBIST start. The MBIST controller and its status run on a
  // reset of their own that the hold does not reach, so the status stays readable while the core is held.
  assign core_hold = scan_core || mbist_start || mbist_session;
  assign ring_hold = scan_ring;
  assign scan_hold = scan_core;

endmodule

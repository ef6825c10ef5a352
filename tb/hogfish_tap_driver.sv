// TAP driver
/* verilator lint_off UNUSEDSIGNAL */

module hogfish_tap_driver
  import hogfish_model::*;
(
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_enable
);

  int errors;
  bit last_sample;
  tap_state_t state;
  int release_edges;
  bit reset_seen;
  int reset_cycles;
  realtime capture_time;
  realtime update_ir_time;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR tap %0.1f ns: %s", $realtime / 1ns, message);
    end
  endtask

  // Follow the controller as the DUT must
  initial begin
    forever begin
      @(posedge tck or negedge trst_n);
      if (!trst_n) begin
        state = TAP_RESET;
        release_edges = 0;
      end else if (release_edges < 2) begin
        release_edges++;
      end else begin
        if (state == TAP_CAPTURE_DR) begin
          capture_time = $realtime;
        end
        state = tap_next(state, tms);
        if (state == TAP_UPDATE_IR) begin
          update_ir_time = $realtime;
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge tck);
      check_enable();
    end
  end

  // Check tdo_enable where the retiming flop samples it
  task automatic check_enable();
    bit expected;
    reset_cycles++;
    expected = state == TAP_SHIFT_DR || state == TAP_SHIFT_IR;
    if (reset_seen && reset_cycles > 1) begin
      if ($isunknown(tdo_enable)) begin
        fail("tdo_enable is unknown");
      end else if (tdo_enable !== expected) begin
        fail($sformatf("tdo_enable %b in state %s", tdo_enable, state.name()));
      end
      if (expected && $isunknown(tdo)) begin
        fail("tdo is unknown while shifting");
      end
    end
  endtask

  // One TCK cycle: sample tdo, then drive tms and tdi
  task automatic step(input bit tms_value, input bit tdi_value, output bit sampled);
    @(negedge tck);
    sampled = tdo;
    tms = tms_value;
    tdi = tdi_value;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step(0, 0, last_sample);
    end
  endtask

  // Assert trst_n, then take the TAP to Run-Test/Idle
  task automatic pin_reset();
    @(negedge tck);
    #(7ns);
    trst_n = 0;
    reset_seen = 1;
    reset_cycles = 0;
    tms = 1;
    repeat (3) @(negedge tck);
    trst_n = 1;
    idle(3);
  endtask

  // Assert trst_n with TMS held at 0, so that only the pin can reset the TAP
  task automatic assert_trst_alone();
    @(negedge tck);
    #(7ns);
    trst_n = 0;
    reset_seen = 1;
    reset_cycles = 0;
    tms = 0;
  endtask

  task automatic release_trst();
    @(negedge tck);
    trst_n = 1;
  endtask

  // Stop in Shift-DR from Run-Test/Idle, with TMS left at 0
  task automatic enter_shift_dr();
    bit sampled;
    step(1, 0, sampled);
    step(0, 0, sampled);
    step(0, 0, sampled);
  endtask

  task automatic tms_reset();
    for (int i = 0; i < 5; i++) begin
      step(1, 0, last_sample);
    end
    step(0, 0, last_sample);
  endtask

  // Load an instruction from Run-Test/Idle and return the captured bits
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit sampled;
    step(1, 0, sampled);
    step(1, 0, sampled);
    step(0, 0, sampled);
    step(0, 0, sampled);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], sampled);
      captured[i] = sampled;
    end
    step(1, 0, sampled);
    step(0, 0, sampled);
  endtask

  // Shift the instruction or a data register with a pause after some bits
  task automatic shift_paused(input bit instruction, input logic [63:0] data, input int length, input int pause_at,
                              output logic [63:0] captured);
    bit sampled;
    captured = '0;
    step(1, 0, sampled);
    if (instruction) begin
      step(1, 0, sampled);
    end
    step(0, 0, sampled);
    step(0, 0, sampled);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_at - 1, data[i], sampled);
      captured[i] = sampled;
      if (i == pause_at - 1 && i != length - 1) begin
        step(0, 0, sampled);
        step(0, 0, sampled);
        step(1, 0, sampled);
        step(0, 0, sampled);
      end
    end
    step(1, 0, sampled);
    step(0, 0, sampled);
  endtask

  // Go from Capture to Update with no shift, which loads the captured bits
  task automatic capture_update(input bit instruction);
    bit sampled;
    step(1, 0, sampled);
    if (instruction) begin
      step(1, 0, sampled);
    end
    step(0, 0, sampled);
    step(1, 0, sampled);
    step(1, 0, sampled);
    step(0, 0, sampled);
  endtask

  // Shift a data register from Run-Test/Idle, least significant bit first
  task automatic shift_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
    bit sampled;
    captured = '0;
    step(1, 0, sampled);
    step(0, 0, sampled);
    step(0, 0, sampled);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], sampled);
      captured[i] = sampled;
    end
    step(1, 0, sampled);
    step(0, 0, sampled);
  endtask

  initial begin
    errors = 0;
    state = TAP_RESET;
    release_edges = 0;
    reset_seen = 0;
    reset_cycles = 0;
    capture_time = 0;
    update_ir_time = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
  end

endmodule

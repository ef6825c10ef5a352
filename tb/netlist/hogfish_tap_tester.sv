// TAP tester

module hogfish_tap_tester (
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  logic last_tdo;

  initial begin
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Sample tdo on the falling edge, as the chip's retiming flop does, then drive tms and tdi
  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    last_tdo = tdo;
    tms = tms_value;
    tdi = tdi_value;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 1'b0);
    end
  endtask

  // Pulse trst_n, then walk to Run-Test/Idle
  task automatic reset();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    for (int i = 0; i < 5; i++) begin
      step(1'b1, 1'b0);
    end
    idle(2);
  endtask

  // Load an instruction from Run-Test/Idle and return what the register captured
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i]);
      captured[i] = last_tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // Shift a data register from Run-Test/Idle, least significant bit first
  task automatic shift_dr(input logic [31:0] data, input int length, output logic [31:0] captured);
    captured = '0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i]);
      captured[i] = last_tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

endmodule

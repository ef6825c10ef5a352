// Test control crossings

module hogfish_test_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tck,
  input  logic       trst_n,

  input  logic       mbist_start_tck,
  input  logic       tap_reset_tck,
  output logic       mbist_start,
  output logic       mbist_abort,

  input  logic       mbist_done,
  input  logic       mbist_fail,
  input  logic [9:0] mbist_fail_macro,
  output logic       status_done_tck,
  output logic       status_fail_tck,
  output logic [9:0] status_fail_macro_tck
);

  logic       start_level;
  logic       start_last;
  logic       done_sync;
  logic       done_last;

  // Bring start and abort to the core clock
  hogfish_sync #(
    .WIDTH (2)
  ) u_sync_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({tap_reset_tck, mbist_start_tck}),
    .data_out ({mbist_abort, start_level})
  );

  // Pulse on the rising edge of the start level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      start_last <= start_level;
      mbist_start <= start_level && !start_last;
    end
  end

  // Bring the status to the TAP clock
  hogfish_sync #(
    .WIDTH (12)
  ) u_sync_tck (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  ({mbist_fail_macro, mbist_fail, mbist_done}),
    .data_out ({status_fail_macro_tck, status_fail_tck, done_sync})
  );

  // Let done rise one tck cycle after the fail bits, so a capture never sees done while a fail bit that was set
  // with it is still in its synchronizer.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_last <= 1'b0;
    end else begin
      done_last <= done_sync;
    end
  end

  assign status_done_tck = done_sync && done_last;

endmodule

// Reset synchronizer

module hogfish_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  input  logic hold,
  output logic reset_n_out
);

  logic clear_n;
  logic meta;
  logic released;

  // Clear the stages at once on a hold, so that no scan contents reach the domain after scan mode ends
  assign clear_n = reset_n_in & (test_mode | ~hold);

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Let the pin drive the domain reset in scan mode. The select is a kit cell, so
  // that test mode cuts the pin's path in every netlist, however synthesis
  // shares the logic around it.
  sg13g2_mux2_1 u_bypass (
    .A0(released),
    .A1(reset_n_in),
    .S(test_mode),
    .X(reset_n_out)
  );

endmodule

// Static test control register

module hogfish_test_register (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic stored;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stored <= 1'b0;
    end else begin
      stored <= d;
    end
  end

  // Drive the output through a kit buffer with a fixed name. The timing modes set their case analysis on its
  // output pin, which stays the same whatever name synthesis gives the register.
  sg13g2_buf_2 u_buffer (
    .A (stored),
    .X (q)
  );

endmodule

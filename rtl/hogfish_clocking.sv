// Root clock gating

module hogfish_clocking (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wheel_enable,
  input  logic engine_enable,
  input  logic bist_enable,
  output logic clk_wheel,
  output logic clk_engine,
  output logic clk_bist
);

  logic wheel_request;
  logic engine_request;
  logic bist_request;

  // Register the enable requests on the always branch
  // Requests come out of reset set, so the gated branches run through a core reset and the
  // synchronously reset macro controls see clock edges before the first access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wheel_request <= 1'b1;
      engine_request <= 1'b1;
      bist_request <= 1'b1;
    end else begin
      wheel_request <= wheel_enable | engine_enable;
      engine_request <= engine_enable;
      bist_request <= bist_enable;
    end
  end

  // Root gates
  hogfish_clock_gate u_gate_wheel (
    .clk(clk),
    .enable(wheel_request),
    .test_enable(scan_en),
    .clk_gated(clk_wheel)
  );

  hogfish_clock_gate u_gate_engine (
    .clk(clk),
    .enable(engine_request),
    .test_enable(scan_en),
    .clk_gated(clk_engine)
  );

  hogfish_clock_gate u_gate_bist (
    .clk(clk),
    .enable(bist_request),
    .test_enable(scan_en),
    .clk_gated(clk_bist)
  );

endmodule

// Core time base

module hogfish_time_base
  import hogfish_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [TIME_BITS-1:0] time_now
);

  // Count core cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 1'b1;
    end
  end

endmodule

// Core time base

module hogfish_time_base
  import hogfish_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [TIME_BITS-1:0] time_now,
  output logic [DUE_BITS-1:0] entry_time
);

  // Count core cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 1'b1;
    end
  end

  // Count a copy for the tournament
  // Every group's entry compares its due time with this copy, so the 64 compares do not load
  // the counter that the rest of the engine reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_time <= '0;
    end else begin
      entry_time <= entry_time + 1'b1;
    end
  end

endmodule

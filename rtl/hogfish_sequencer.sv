// Slot sequencer and initialisation sweep

module hogfish_sequencer
  import hogfish_pkg::*;
(
  input  logic clk,
  input  logic clk_engine,
  input  logic rst_n,
  output logic [2:0] phase,
  output logic init_done,
  output logic init_pending,
  output logic sweep_write_next,
  output logic [QUEUE_BITS-1:0] sweep_address_next
);

  logic [QUEUE_BITS:0] sweep_index;

  // Step the slot
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'b001;
    end else begin
      phase <= {phase[1:0], phase[2]};
    end
  end

  // Sweep the tables
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == (QUEUE_BITS + 1)'(QUEUES - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  assign sweep_write_next = ~init_done;
  assign sweep_address_next = sweep_index[QUEUE_BITS-1:0];

  // Request the sweep clock
  // This flop sits on the always branch and is set by the reset itself, so the gated branch
  // never has to raise its own enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
    end else if (init_done) begin
      init_pending <= 1'b0;
    end
  end

endmodule

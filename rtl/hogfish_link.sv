// Link manager

module hogfish_link
  import hogfish_pkg::*;
(
  input  logic clk_engine,
  input  logic rst_n,
  input  logic [2:0] phase,
  input  logic run,
  input  logic note_valid,
  input  logic note_dequeue,
  input  logic [QUEUE_BITS-1:0] note_queue,
  input  logic [LENGTH_BITS-1:0] note_length,
  output logic note_take,
  input  logic ring_room,
  input  logic [BACKLOG_BITS-1:0] backlog,
  output logic backlog_read_next,
  output logic [QUEUE_BITS-1:0] backlog_read_address_next,
  output logic backlog_write_next,
  output logic [QUEUE_BITS-1:0] backlog_write_address_next,
  output logic [BACKLOG_BITS-1:0] backlog_write_data_next,
  output logic notice_valid,
  output logic notice_dequeue,
  output logic [QUEUE_BITS-1:0] notice_queue,
  output logic [LENGTH_BITS-1:0] notice_length,
  output logic queue_emptied,
  output logic queue_filled,
  output logic ring_push,
  output logic ring_push_unlink,
  output logic [QUEUE_BITS-1:0] ring_push_queue,
  output logic underflow,
  output logic busy
);

  logic [3:0] stage_valid;
  logic stage_dequeue [4];
  logic [QUEUE_BITS-1:0] stage_queue [4];
  logic [LENGTH_BITS-1:0] stage_length [4];
  logic [3:2] stage_bypass;

  logic result_valid;
  logic [QUEUE_BITS-1:0] result_queue;
  logic [BACKLOG_BITS-1:0] result_backlog;
  logic result_link;
  logic result_unlink;
  logic result_underflow;

  logic [BACKLOG_BITS-1:0] old_backlog;
  logic [BACKLOG_BITS:0] raised;
  logic [BACKLOG_BITS-1:0] amount;
  logic short;
  logic [BACKLOG_BITS-1:0] new_backlog;
  logic link_request;
  logic unlink_request;

  // Take one notification per slot
  // The ring-operation queue must have room for this one and the one still in flight.
  assign note_take = phase[2] & run & note_valid & ring_room;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], note_take};
    end
  end

  always_ff @(posedge clk_engine) begin
    stage_dequeue[0] <= note_dequeue;
    stage_queue[0] <= note_queue;
    stage_length[0] <= note_length;
    for (int stage = 1; stage < 4; stage++) begin
      stage_dequeue[stage] <= stage_dequeue[stage-1];
      stage_queue[stage] <= stage_queue[stage-1];
      stage_length[stage] <= stage_length[stage-1];
    end

    // Bypass the backlog
    // The write of the previous slot lands after this read.
    stage_bypass[2] <= result_valid & (result_queue == stage_queue[1]);
    stage_bypass[3] <= stage_bypass[2];
  end

  // Read the backlog
  assign backlog_read_next = stage_valid[0];
  assign backlog_read_address_next = stage_queue[0];

  // Hand over to the credit updater
  assign notice_valid = stage_valid[0];
  assign notice_dequeue = stage_dequeue[0];
  assign notice_queue = stage_queue[0];
  assign notice_length = stage_length[0];

  // Update the backlog
  assign old_backlog = stage_bypass[3] ? result_backlog : backlog;
  assign amount = BACKLOG_BITS'(stage_length[3]);
  assign raised = {1'b0, old_backlog} + {1'b0, amount};
  assign short = amount > old_backlog;

  always_comb begin
    if (stage_dequeue[3]) begin
      new_backlog = short ? '0 : old_backlog - amount;
      link_request = 1'b0;
      unlink_request = (new_backlog == '0);
    end else begin
      new_backlog = raised[BACKLOG_BITS] ? '1 : raised[BACKLOG_BITS-1:0];
      link_request = (old_backlog == '0) & (amount != '0);
      unlink_request = 1'b0;
    end
  end

  // Hold the result for one slot
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (phase[0]) begin
      result_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk_engine) begin
    if (phase[0]) begin
      result_queue <= stage_queue[3];
      result_backlog <= new_backlog;
      result_link <= link_request;
      result_unlink <= unlink_request;
      result_underflow <= stage_dequeue[3] & short;
    end
  end

  // Write back and request
  assign backlog_write_next = phase[1] & result_valid;
  assign backlog_write_address_next = result_queue;
  assign backlog_write_data_next = result_backlog;
  assign ring_push = phase[1] & result_valid & (result_link | result_unlink);
  assign ring_push_unlink = result_unlink;
  assign ring_push_queue = result_queue;
  assign underflow = phase[1] & result_valid & result_underflow;

  // Report the backlog edges
  // The credit updater samples them in the last of the three cycles they are held.
  assign queue_emptied = result_unlink;
  assign queue_filled = result_link;

  assign busy = (|stage_valid) | result_valid;

endmodule

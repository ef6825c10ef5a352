// Credit updater

module hogfish_credit
  import hogfish_pkg::*;
(
  input  logic clk_engine,
  input  logic rst_n,
  input  logic add_cycle,
  input  logic [TIME_BITS-1:0] time_now,
  input  logic notice_valid,
  input  logic notice_dequeue,
  input  logic [QUEUE_BITS-1:0] notice_queue,
  input  logic [LENGTH_BITS-1:0] notice_length,
  input  logic queue_emptied,
  input  logic queue_filled,
  input  logic decision_valid,
  input  logic [QUEUE_BITS-1:0] decision_queue,
  input  logic [RATE_BITS-1:0] profile_rate,
  input  logic [BURST_BITS-1:0] profile_burst,
  input  logic [31:0] credit_a,
  input  logic [31:0] credit_b,
  input  logic [31:0] stamp_a,
  input  logic [31:0] stamp_b,
  output logic profile_read_next,
  output logic [QUEUE_BITS-1:0] profile_address_next,
  output logic credit_a_read_next,
  output logic credit_a_write_next,
  output logic [QUEUE_BITS-1:0] credit_a_address_next,
  output logic [31:0] credit_a_data_next,
  output logic credit_b_read_next,
  output logic credit_b_write_next,
  output logic [QUEUE_BITS-1:0] credit_b_address_next,
  output logic [31:0] credit_b_data_next,
  output logic stamp_a_write_next,
  output logic [QUEUE_BITS-1:0] stamp_a_address_next,
  output logic [31:0] stamp_a_data_next,
  output logic stamp_b_read_next,
  output logic stamp_b_write_next,
  output logic [QUEUE_BITS-1:0] stamp_b_address_next,
  output logic [31:0] stamp_b_data_next,
  output logic push,
  output logic [QUEUE_BITS-1:0] push_queue,
  output logic busy
);

  localparam int SUM_BITS = CREDIT_BITS + 3;
  localparam int PRODUCT_BITS = ELAPSED_BITS + RATE_BITS;
  localparam int HALF_BITS = RATE_BITS / 2;
  localparam int PARTIAL_BITS = ELAPSED_BITS + HALF_BITS;
  localparam int SHIFT = RATE_FRACTION - CREDIT_FRACTION;
  localparam logic [CREDIT_BITS-1:0] CREDIT_FLOOR = {1'b1, {(CREDIT_BITS-1){1'b0}}};

  // Notification lane (B)
  logic [7:1] notice_stage_valid;
  logic [7:1] notice_stage_dequeue;
  logic [QUEUE_BITS-1:0] notice_stage_queue [1:7];
  logic [LENGTH_BITS-1:0] notice_stage_length [1:7];
  logic [3:2] notice_forward;
  logic [BURST_BITS-1:0] notice_burst [4:7];
  logic [RATE_BITS-1:0] notice_rate;
  logic [ELAPSED_BITS-1:0] notice_elapsed;
  logic [CREDIT_BITS-1:0] notice_refill [6:7];
  logic [SUM_BITS-1:0] notice_capped;
  logic notice_from_a;
  logic notice_from_b;
  logic notice_emptied;
  logic notice_filled;

  // Decision lane (A)
  logic [7:3] decision_stage_valid;
  logic [QUEUE_BITS-1:0] decision_stage_queue [3:7];
  logic [7:3] decision_merged;
  logic decision_forward;
  logic [BURST_BITS-1:0] decision_burst [5:7];
  logic [RATE_BITS-1:0] decision_rate;
  logic [ELAPSED_BITS-1:0] decision_elapsed;
  logic [CREDIT_BITS-1:0] decision_refill;
  logic decision_from_a;
  logic decision_from_b;

  // Update time
  logic [TIME_BITS-1:0] update_time [4:7];

  // Shared multiplier
  logic [ELAPSED_BITS-1:0] multiply_elapsed;
  logic [RATE_BITS-1:0] multiply_rate;
  logic [PARTIAL_BITS-SHIFT-1:0] partial_low;
  logic [PARTIAL_BITS-1:0] partial_high;
  logic [CREDIT_BITS-1:0] refill;

  // Update just ahead
  logic result_a_write;
  logic [QUEUE_BITS-1:0] result_a_queue;
  logic [31:0] result_a_word;
  logic result_b_write;
  logic [QUEUE_BITS-1:0] result_b_queue;
  logic [31:0] result_b_word;

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [CREDIT_BITS-1:0] settled_a;
  logic [CREDIT_BITS-1:0] settled_b;
  logic outstanding_b;
  logic keep_b;
  logic eligible_a;
  logic eligible_b;
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic write_a;
  logic write_b;
  logic issue;

  logic [TIME_BITS-1:0] notice_stamp;
  logic [TIME_BITS-1:0] decision_stamp;
  logic [TIME_BITS-1:0] notice_gap;
  logic [TIME_BITS-1:0] decision_gap;
  logic decision_forward_late;

  function automatic logic [ELAPSED_BITS-1:0] saturate_elapsed(input logic [TIME_BITS-1:0] gap);
    if (gap[TIME_BITS-1:ELAPSED_BITS] != '0) begin
      return '1;
    end
    return gap[ELAPSED_BITS-1:0];
  endfunction

  // Add the partial products, already shifted right by 6
  // The high product has no bits below position 12, so dropping the low 6 bits of the low
  // product before the sum loses no carry.
  function automatic logic [CREDIT_BITS-1:0] scale(
    input logic [PARTIAL_BITS-SHIFT-1:0] low,
    input logic [PARTIAL_BITS-1:0] high
  );
    logic [PRODUCT_BITS-SHIFT-1:0] sum;
    sum = (PRODUCT_BITS-SHIFT)'(low) + ((PRODUCT_BITS-SHIFT)'(high) << (HALF_BITS - SHIFT));
    if (sum[PRODUCT_BITS-SHIFT-1:CREDIT_BITS] != '0) begin
      return '1;
    end
    return sum[CREDIT_BITS-1:0];
  endfunction

  // Refill, clamp and debit
  // Both candidate sums are formed from the same carry-save step, so the clamp decision and
  // the debited sum come out of one adder delay each.
  function automatic logic [CREDIT_BITS-1:0] settle(
    input logic [CREDIT_BITS-1:0] credit,
    input logic [CREDIT_BITS-1:0] gain,
    input logic [BURST_BITS-1:0] burst,
    input logic [LENGTH_BITS-1:0] length,
    input logic [SUM_BITS-1:0] capped
  );
    logic [SUM_BITS-1:0] base;
    logic [SUM_BITS-1:0] extra;
    logic [SUM_BITS-1:0] ceiling_inverse;
    logic [SUM_BITS-1:0] length_inverse;
    logic [SUM_BITS-1:0] over_sum;
    logic [SUM_BITS-1:0] over_carry;
    logic [SUM_BITS-1:0] over_total;
    logic [SUM_BITS-1:0] debit_sum;
    logic [SUM_BITS-1:0] debit_carry;
    logic [SUM_BITS-1:0] debit_total;
    logic [SUM_BITS-1:0] value;
    base = {{(SUM_BITS-CREDIT_BITS){credit[CREDIT_BITS-1]}}, credit};
    extra = SUM_BITS'(gain);
    ceiling_inverse = ~(SUM_BITS'(burst) << CREDIT_FRACTION);
    length_inverse = ~(SUM_BITS'(length) << CREDIT_FRACTION);

    // Test credit + refill against the burst
    over_sum = base ^ extra ^ ceiling_inverse;
    over_carry = ((base & extra) | (base & ceiling_inverse) | (extra & ceiling_inverse)) << 1;
    over_total = over_sum + over_carry;

    // Subtract the length
    // The +1 of the negation rides in the free low bit of the carry row.
    debit_sum = base ^ extra ^ length_inverse;
    debit_carry = (((base & extra) | (base & length_inverse) | (extra & length_inverse)) << 1) | SUM_BITS'(1);
    debit_total = debit_sum + debit_carry;

    value = over_total[SUM_BITS-1] ? debit_total : capped;
    if (value[SUM_BITS-1] & ~(&value[SUM_BITS-2:CREDIT_BITS-1])) begin
      return CREDIT_FLOOR;
    end
    return value[CREDIT_BITS-1:0];
  endfunction

  // Shift the valid bits
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      notice_stage_valid <= '0;
      decision_stage_valid <= '0;
    end else begin
      notice_stage_valid <= {notice_stage_valid[6:1], notice_valid};
      decision_stage_valid <= {decision_stage_valid[6:3], decision_valid};
    end
  end

  // Shift the notification lane
  // An enqueue carries no length, so that a decision merged with it refills like any other.
  always_ff @(posedge clk_engine) begin
    notice_stage_dequeue[1] <= notice_dequeue;
    notice_stage_queue[1] <= notice_queue;
    notice_stage_length[1] <= notice_dequeue ? notice_length : '0;
    for (int stage = 2; stage <= 7; stage++) begin
      notice_stage_dequeue[stage] <= notice_stage_dequeue[stage-1];
      notice_stage_queue[stage] <= notice_stage_queue[stage-1];
      notice_stage_length[stage] <= notice_stage_length[stage-1];
    end

    // Forward the timestamp
    // The write of the update just ahead lands after this read. Only a dequeue writes the
    // timestamp from this lane, or a merged decision, which the first term covers.
    notice_forward[2] <= (decision_stage_valid[4] & (decision_stage_queue[4] == notice_stage_queue[1])) |
                         (notice_stage_valid[4] & notice_stage_dequeue[4] &
                          (notice_stage_queue[4] == notice_stage_queue[1]));
    notice_forward[3] <= notice_forward[2];

    // Take profile and elapsed time
    notice_burst[4] <= profile_burst;
    notice_rate <= profile_rate;
    notice_elapsed <= saturate_elapsed(notice_gap);
    notice_burst[5] <= notice_burst[4];
    notice_burst[6] <= notice_burst[5];
    notice_burst[7] <= notice_burst[6];

    notice_refill[6] <= refill;
    notice_refill[7] <= notice_refill[6];
    notice_capped <= (SUM_BITS'(notice_burst[6]) << CREDIT_FRACTION) -
                     (SUM_BITS'(notice_stage_length[6]) << CREDIT_FRACTION);

    // Pick the bypass source
    notice_from_a <= result_a_write & (result_a_queue == notice_stage_queue[6]);
    notice_from_b <= result_b_write & (result_b_queue == notice_stage_queue[6]);

    // Take the backlog outcome
    notice_emptied <= queue_emptied;
    notice_filled <= queue_filled;
  end

  assign notice_stamp = notice_forward[3] ? update_time[6] : stamp_b;
  assign notice_gap = time_now - notice_stamp;

  // Shift the decision lane
  always_ff @(posedge clk_engine) begin
    decision_stage_queue[3] <= decision_queue;
    for (int stage = 4; stage <= 7; stage++) begin
      decision_stage_queue[stage] <= decision_stage_queue[stage-1];
    end
    decision_merged[3] <= decision_valid & notice_stage_valid[2] & (notice_stage_queue[2] == decision_queue);
    decision_merged[7:4] <= decision_merged[6:3];

    decision_forward <= (decision_stage_valid[5] & (decision_stage_queue[5] == decision_queue)) |
                        (notice_stage_valid[5] & notice_stage_dequeue[5] & (notice_stage_queue[5] == decision_queue));

    decision_burst[5] <= profile_burst;
    decision_rate <= profile_rate;
    decision_elapsed <= saturate_elapsed(decision_gap);
    decision_burst[6] <= decision_burst[5];
    decision_burst[7] <= decision_burst[6];

    decision_refill <= refill;

    decision_from_a <= result_a_write & (result_a_queue == decision_stage_queue[6]);
    decision_from_b <= result_b_write & (result_b_queue == decision_stage_queue[6]);
  end

  // Carry the forward flag to the elapsed-time stage
  always_ff @(posedge clk_engine) begin
    decision_forward_late <= decision_forward;
  end

  assign decision_stamp = decision_forward_late ? update_time[7] : stamp_a;
  assign decision_gap = update_time[4] - decision_stamp;

  // Delay the update time
  always_ff @(posedge clk_engine) begin
    update_time[4] <= time_now;
    update_time[5] <= update_time[4];
    update_time[6] <= update_time[5];
    update_time[7] <= update_time[6];
  end

  // Form the partial products
  // The notification lane uses the multiplier one cycle before the decision lane of the same slot.
  assign multiply_elapsed = notice_stage_valid[4] ? notice_elapsed : decision_elapsed;
  assign multiply_rate = notice_stage_valid[4] ? notice_rate : decision_rate;

  always_ff @(posedge clk_engine) begin
    partial_low <= (PARTIAL_BITS-SHIFT)'((PARTIAL_BITS'(multiply_elapsed) *
                                          PARTIAL_BITS'(multiply_rate[HALF_BITS-1:0])) >> SHIFT);
    partial_high <= PARTIAL_BITS'(multiply_elapsed) * PARTIAL_BITS'(multiply_rate[RATE_BITS-1:HALF_BITS]);
  end

  // Sum, shift and saturate
  assign refill = scale(partial_low, partial_high);

  // Bypass the credit
  always_comb begin
    operand_a = credit_a;
    if (decision_from_a) begin
      operand_a = result_a_word;
    end else if (decision_from_b) begin
      operand_a = result_b_word;
    end
    operand_b = credit_b;
    if (notice_from_a) begin
      operand_b = result_a_word;
    end else if (notice_from_b) begin
      operand_b = result_b_word;
    end
  end

  // Settle both lanes
  assign settled_a = settle(operand_a[CREDIT_BITS-1:0], decision_refill, decision_burst[7], '0,
                            SUM_BITS'(decision_burst[7]) << CREDIT_FRACTION);
  assign settled_b = settle(operand_b[CREDIT_BITS-1:0], notice_refill[7], notice_burst[7],
                            notice_stage_length[7], notice_capped);

  // Set grant outstanding on an empty queue
  // A dequeue that leaves no backlog sets the bit, so the queue gets no ID while its unlink
  // waits. The enqueue that brings the backlog back clears it, and any other enqueue keeps it.
  assign outstanding_b = notice_stage_dequeue[7] ? notice_emptied : (~notice_filled & operand_b[C1_OUTSTANDING]);

  // Keep the credit of a lone enqueue
  assign keep_b = ~notice_stage_dequeue[7] & ~decision_merged[7];

  // Decide the grant
  // On a merged slot the notification lane carries both, notification first.
  assign eligible_a = ~settled_a[CREDIT_BITS-1] & ~operand_a[C1_OUTSTANDING];
  assign eligible_b = ~settled_b[CREDIT_BITS-1] & ~outstanding_b;
  assign word_a = {operand_a[C1_OUTSTANDING] | eligible_a, settled_a};
  assign word_b = {outstanding_b | (decision_merged[7] & eligible_b),
                   keep_b ? operand_b[CREDIT_BITS-1:0] : settled_b};
  assign write_a = decision_stage_valid[7] & ~decision_merged[7];
  assign write_b = notice_stage_valid[7] & (notice_stage_dequeue[7] | decision_merged[7] | notice_filled);
  assign issue = decision_stage_valid[7] & (decision_merged[7] ? eligible_b : eligible_a);

  // Hold the results
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      result_a_write <= 1'b0;
      result_b_write <= 1'b0;
    end else if (add_cycle) begin
      result_a_write <= write_a;
      result_b_write <= write_b;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (add_cycle) begin
      result_a_queue <= decision_stage_queue[7];
      result_a_word <= word_a;
      result_b_queue <= notice_stage_queue[7];
      result_b_word <= word_b;
    end
  end

  // Push the granted queue
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= issue;
    end
  end

  always_ff @(posedge clk_engine) begin
    push_queue <= decision_stage_queue[7];
  end

  // Read the notification profile
  assign profile_read_next = notice_valid;
  assign profile_address_next = notice_queue;

  // Read and write credit
  assign credit_a_read_next = decision_stage_valid[3] & ~decision_merged[3];
  assign credit_a_write_next = write_a;
  assign credit_a_address_next = write_a ? decision_stage_queue[7] : decision_stage_queue[3];
  assign credit_a_data_next = word_a;
  assign credit_b_read_next = notice_stage_valid[3];
  assign credit_b_write_next = write_b;
  assign credit_b_address_next = write_b ? notice_stage_queue[7] : notice_stage_queue[3];
  assign credit_b_data_next = word_b;

  // Read and write timestamps
  assign stamp_a_write_next = decision_stage_valid[5] & ~decision_merged[5];
  assign stamp_a_address_next = decision_stage_queue[5];
  assign stamp_a_data_next = update_time[5];
  assign stamp_b_read_next = notice_valid;
  assign stamp_b_write_next = notice_stage_valid[5] & (notice_stage_dequeue[5] | decision_merged[5]);
  assign stamp_b_address_next = stamp_b_write_next ? notice_stage_queue[5] : notice_queue;
  assign stamp_b_data_next = update_time[5];

  assign busy = notice_valid | decision_valid | (|notice_stage_valid) | (|decision_stage_valid) | push;

endmodule

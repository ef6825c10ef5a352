// Due-time wheel

module hogfish_wheel
  import hogfish_pkg::*;
#(
  parameter int GROUPS = 64
) (
  input  logic clk_wheel,
  input  logic rst_n,
  input  logic [DUE_BITS-1:0] time_now,
  input  logic [DUE_BITS-1:0] entry_time,
  input  logic [2:0] phase,
  input  logic serve_allow,
  output logic accept,
  output logic [GROUP_BITS-1:0] descriptor_group,
  output logic serve_valid,
  output logic [GROUP_BITS-1:0] serve_group,
  output logic [QUEUE_BITS-1:0] serve_head,
  output logic [QUEUE_BITS-1:0] profile_head,
  output logic [QUEUE_BITS-1:0] stamp_head,
  output logic [QUEUE_BITS-1:0] link_head,
  input  logic [PERIOD_BITS-1:0] served_period,
  input  logic decision_write,
  input  logic [GROUP_BITS-1:0] decision_write_group,
  input  logic [QUEUE_BITS-1:0] decision_next_head,
  input  logic [QUEUE_BITS-1:0] decision_tail,
  input  logic decision_tail_cancel,
  input  logic ring_commit,
  input  logic [GROUP_BITS-1:0] ring_commit_group,
  input  logic ring_head_write,
  input  logic [QUEUE_BITS-1:0] ring_head,
  input  logic ring_tail_write,
  input  logic [QUEUE_BITS-1:0] ring_tail,
  input  logic ring_activate,
  input  logic ring_deactivate,
  input  logic [GROUP_BITS-1:0] ring_view_group,
  output logic [QUEUE_BITS-1:0] ring_view_head,
  output logic [QUEUE_BITS-1:0] ring_view_tail,
  output logic ring_view_active,
  output logic any_active,
  input  logic due_read_load,
  input  logic [GROUP_BITS-1:0] due_read_group,
  output logic [DUE_BITS-1:0] due_read,
  output logic due_read_active
);

  localparam int SLOTS = 1 << GROUP_BITS;
  localparam int BANK_GROUPS = 16;
  localparam int BANKS = (GROUPS + BANK_GROUPS - 1) / BANK_GROUPS;
  localparam logic [DUE_BITS-1:0] LATE_STEP = DUE_BITS'(LATE_LIMIT);

  logic [DUE_BITS-1:0] due [GROUPS];
  logic [QUEUE_BITS-1:0] head [GROUPS];
  logic [QUEUE_BITS-1:0] tail [GROUPS];
  logic [GROUPS-1:0] active;

  logic [DUE_BITS-1:0] due_view [SLOTS];
  logic [QUEUE_BITS-1:0] head_view [SLOTS];
  logic [QUEUE_BITS-1:0] tail_view [SLOTS];
  logic [SLOTS-1:0] active_view;
  logic [SLOTS-1:0] mask_view;

  logic [GROUPS-1:0] served_now;
  logic [GROUPS-1:0] served_mask;
  logic [GROUPS-1:0] served_mask_next;

  logic [SLOTS-1:0] entry_valid;
  logic [DUE_BITS-1:0] entry_due [SLOTS];

  logic [SLOTS/2-1:0] level1_valid;
  logic [DUE_BITS-1:0] level1_due [SLOTS/2];
  logic [GROUP_BITS-1:0] level1_index [SLOTS/2];
  logic [SLOTS/4-1:0] level2_valid;
  logic [DUE_BITS-1:0] level2_due [SLOTS/4];
  logic [GROUP_BITS-1:0] level2_index [SLOTS/4];
  logic [SLOTS/4-1:0] stage1_valid;
  logic [DUE_BITS-1:0] stage1_due [SLOTS/4];
  logic [GROUP_BITS-1:0] stage1_index [SLOTS/4];

  logic [1:0] stage1_pick [SLOTS/16];
  logic [SLOTS/16-1:0] stage2_valid;
  logic [DUE_BITS-1:0] stage2_due [SLOTS/16];
  logic [GROUP_BITS-1:0] stage2_index [SLOTS/16];
  logic [SLOTS/16-1:0] stage2_blocked;
  logic [SLOTS/16-1:0] stage2_open;
  logic emptied_valid;
  logic [GROUP_BITS-1:0] emptied_group;

  logic [1:0] stage2_pick;
  logic winner_valid;
  logic [DUE_BITS-1:0] winner_due;
  logic [GROUP_BITS-1:0] winner_index;

  logic served1_valid;
  logic [GROUP_BITS-1:0] served1_group;
  logic served2_valid;
  logic [GROUP_BITS-1:0] served2_group;
  logic [DUE_BITS-1:0] served_due [BANKS];
  logic [DUE_BITS-1:0] served_lateness;
  logic served_late;
  logic served_advance;
  logic [DUE_BITS-1:0] late_due;

  logic [GROUP_BITS-1:0] rotation_group;
  logic [DUE_BITS-1:0] rotation_due;
  logic rotation_armed;
  logic [DUE_BITS-1:0] rotation_lateness;
  logic rotation_write;

  logic [GROUPS-1:0] write_served;
  logic [GROUPS-1:0] write_due;
  logic [GROUPS-1:0] write_decision;
  logic [GROUPS-1:0] write_ring;
  logic [GROUPS-1:0] write_head;
  logic [GROUPS-1:0] write_tail;
  logic [GROUPS-1:0] write_activate;
  logic [GROUPS-1:0] write_deactivate;
  logic [DUE_BITS-1:0] due_write_value [BANKS];
  logic [QUEUE_BITS-1:0] head_write_value;
  logic [QUEUE_BITS-1:0] tail_write_value;
  logic [GROUP_BITS-1:0] due_read_select;
  logic view_decision;

  // Compare the low bits as a tree
  // Synthesis builds a plain less-than as a 15-stage ripple chain, too slow for the
  // tournament. The halving tree below has five levels.
  function automatic logic lower(input logic [DUE_BITS-2:0] first, input logic [DUE_BITS-2:0] second);
    logic [DUE_BITS-1:0] less;
    logic [DUE_BITS-1:0] equal;
    less = {1'b0, ~first & second};
    equal = {1'b1, ~(first ^ second)};
    for (int width = 1; width < DUE_BITS; width = width * 2) begin
      for (int bit_index = 0; bit_index + width < DUE_BITS; bit_index = bit_index + 2 * width) begin
        less[bit_index] = less[bit_index + width] | (equal[bit_index + width] & less[bit_index]);
        equal[bit_index] = equal[bit_index + width] & equal[bit_index];
      end
    end
    return less[0];
  endfunction

  // Order two times modulo 2^16
  // This is the sign of first - second, written as a compare so that no full subtractor
  // is built for each of the 64 entries.
  function automatic logic precedes(input logic [DUE_BITS-1:0] first, input logic [DUE_BITS-1:0] second);
    return first[DUE_BITS-1] ^ second[DUE_BITS-1] ^ lower(first[DUE_BITS-2:0], second[DUE_BITS-2:0]);
  endfunction

  // Pick the more overdue entry
  // Both entries are due, so their lateness lies in 0 to 32,767 and the difference of the
  // due times orders them without wrapping. The right entry wins only when it is strictly
  // earlier, so ties go to the lower group number.
  function automatic logic pick_right(
    input logic left_valid,
    input logic [DUE_BITS-1:0] left_due,
    input logic right_valid,
    input logic [DUE_BITS-1:0] right_due
  );
    return right_valid & (~left_valid | precedes(right_due, left_due));
  endfunction

  // Pick the most overdue of four
  // All six pairs are compared at once, so each stage costs one compare and one select
  // instead of two of each. Within the window the order is total, so exactly one entry
  // beats the other three.
  function automatic logic [1:0] pick_four(input logic [3:0] valid, input logic [3:0][DUE_BITS-1:0] key);
    logic [2:0][3:0] beats;
    for (int left = 0; left < 3; left++) begin
      for (int right = 0; right < 4; right++) begin
        if (left < right) begin
          beats[left][right] = ~pick_right(valid[left], key[left], valid[right], key[right]);
        end else if (left > right) begin
          beats[left][right] = pick_right(valid[right], key[right], valid[left], key[left]);
        end else begin
          beats[left][right] = 1'b1;
        end
      end
    end
    if (&beats[0]) begin
      return 2'd0;
    end
    if (&beats[1]) begin
      return 2'd1;
    end
    if (&beats[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic beyond_limit(input logic [DUE_BITS-1:0] lateness);
    return (lateness[DUE_BITS-1:DUE_BITS-2] == 2'b01) & (lateness[DUE_BITS-3:0] != '0);
  endfunction

  // Pad the group arrays to a full tournament
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_view
    if (slot < GROUPS) begin : g_used
      assign due_view[slot] = due[slot];
      assign head_view[slot] = head[slot];
      assign tail_view[slot] = tail[slot];
      assign active_view[slot] = active[slot];
      assign mask_view[slot] = served_mask[slot] | served_now[slot];
    end else begin : g_unused
      assign due_view[slot] = '0;
      assign head_view[slot] = '0;
      assign tail_view[slot] = '0;
      assign active_view[slot] = 1'b0;
      assign mask_view[slot] = 1'b1;
    end
  end

  // Enter every active, unmasked group that is due
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry_valid[slot] = active_view[slot] & ~mask_view[slot] & ~precedes(entry_time, due_view[slot]);
      entry_due[slot] = due_view[slot];
    end
  end

  // Compare levels 1 and 2
  // The first stage keeps two levels of pairs, because comparing all six pairs of each
  // group of four would double its comparators.
  always_comb begin
    for (int pair = 0; pair < SLOTS / 2; pair++) begin
      if (pick_right(entry_valid[2*pair], entry_due[2*pair], entry_valid[2*pair+1], entry_due[2*pair+1])) begin
        level1_valid[pair] = 1'b1;
        level1_due[pair] = entry_due[2*pair+1];
        level1_index[pair] = GROUP_BITS'(2 * pair + 1);
      end else begin
        level1_valid[pair] = entry_valid[2*pair];
        level1_due[pair] = entry_due[2*pair];
        level1_index[pair] = GROUP_BITS'(2 * pair);
      end
    end
    for (int pair = 0; pair < SLOTS / 4; pair++) begin
      if (pick_right(level1_valid[2*pair], level1_due[2*pair], level1_valid[2*pair+1], level1_due[2*pair+1])) begin
        level2_valid[pair] = 1'b1;
        level2_due[pair] = level1_due[2*pair+1];
        level2_index[pair] = level1_index[2*pair+1];
      end else begin
        level2_valid[pair] = level1_valid[2*pair];
        level2_due[pair] = level1_due[2*pair];
        level2_index[pair] = level1_index[2*pair];
      end
    end
  end

  always_ff @(posedge clk_wheel or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= '0;
    end else begin
      stage1_valid <= level2_valid;
    end
  end

  always_ff @(posedge clk_wheel) begin
    stage1_due <= level2_due;
    stage1_index <= level2_index;
  end

  // Choose one stage-1 winner of four
  always_comb begin
    for (int quad = 0; quad < SLOTS / 16; quad++) begin
      stage1_pick[quad] = pick_four(stage1_valid[4*quad +: 4], {stage1_due[4*quad+3], stage1_due[4*quad+2],
                                                                stage1_due[4*quad+1], stage1_due[4*quad]});
    end
  end

  always_ff @(posedge clk_wheel or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= '0;
    end else begin
      for (int quad = 0; quad < SLOTS / 16; quad++) begin
        stage2_valid[quad] <= stage1_valid[4*quad + int'(stage1_pick[quad])];
      end
    end
  end

  always_ff @(posedge clk_wheel) begin
    for (int quad = 0; quad < SLOTS / 16; quad++) begin
      stage2_due[quad] <= stage1_due[4*quad + int'(stage1_pick[quad])];
      stage2_index[quad] <= stage1_index[4*quad + int'(stage1_pick[quad])];
    end
  end

  // Note the group that a ring operation has just emptied
  // Its commit comes after the entry of the candidates now in the last stage.
  always_ff @(posedge clk_wheel or negedge rst_n) begin
    if (!rst_n) begin
      emptied_valid <= 1'b0;
    end else begin
      emptied_valid <= ring_commit & ring_deactivate;
    end
  end

  always_ff @(posedge clk_wheel) begin
    emptied_group <= ring_commit_group;
  end

  // Check the last candidates against recent service and emptied groups
  // These compares run beside the last choice, so the accept waits for no group decode. A
  // blocked candidate leaves the choice to the other three, so the slot keeps its decision.
  always_comb begin
    for (int candidate = 0; candidate < SLOTS / 16; candidate++) begin
      stage2_blocked[candidate] = (serve_valid & (serve_group == stage2_index[candidate])) |
                                  (served1_valid & (served1_group == stage2_index[candidate])) |
                                  (served2_valid & (served2_group == stage2_index[candidate])) |
                                  (emptied_valid & (emptied_group == stage2_index[candidate]));
    end
    stage2_open = stage2_valid & ~stage2_blocked;
  end

  // Choose the winner
  always_comb begin
    stage2_pick = pick_four(stage2_open, {stage2_due[3], stage2_due[2], stage2_due[1], stage2_due[0]});
    winner_valid = stage2_open[stage2_pick];
    winner_due = stage2_due[stage2_pick];
    winner_index = stage2_index[stage2_pick];
  end

  // Accept the winner
  // The accept drives two flops, the serve register and the read select of the descriptor
  // port.
  assign accept = phase[0] & serve_allow & winner_valid;

  // Track the served groups
  always_ff @(posedge clk_wheel or negedge rst_n) begin
    if (!rst_n) begin
      serve_valid <= 1'b0;
      served1_valid <= 1'b0;
      served2_valid <= 1'b0;
    end else begin
      serve_valid <= accept;
      served1_valid <= serve_valid;
      served2_valid <= served1_valid;
    end
  end

  always_ff @(posedge clk_wheel) begin
    serve_group <= winner_index;
    served1_group <= serve_group;
    served2_group <= served1_group;
  end

  // Copy the winner for the descriptor port
  // This copy drives only the address pins of D, so it can sit at the macro, away from the
  // serve register that feeds the masks and the server.
  always_ff @(posedge clk_wheel) begin
    descriptor_group <= winner_index;
  end

  // Take the head of the winner
  // Each macro that reads the head gets its own copy of the register, placed at its pins.
  always_ff @(posedge clk_wheel) begin
    if (serve_valid) begin
      serve_head <= head_view[serve_group];
      profile_head <= head_view[serve_group];
      stamp_head <= head_view[serve_group];
      link_head <= head_view[serve_group];
    end
  end

  // Mask served groups for three cycles
  // The next entry of the group sees the due time that this service writes. The first of
  // the three cycles is decoded from the serve register, the other two are registered.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      served_now[group] = serve_valid & (serve_group == GROUP_BITS'(group));
      served_mask_next[group] = served_now[group] | (served1_valid & (served1_group == GROUP_BITS'(group)));
    end
  end

  always_ff @(posedge clk_wheel or negedge rst_n) begin
    if (!rst_n) begin
      served_mask <= '0;
    end else begin
      served_mask <= served_mask_next;
    end
  end

  // Advance the served due time
  // The due time travels with the winner, so no group mux is needed. Nothing else writes the
  // due time of an unmasked, active group between tournament entry and service. It is taken
  // in every decision cycle, accepted or not, and held until the due write.
  always_ff @(posedge clk_wheel) begin
    if (phase[0]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        served_due[bank] <= winner_due;
      end
    end
    if (served1_valid) begin
      served_late <= beyond_limit(served_lateness);
    end
  end

  assign served_lateness = time_now - served_due[0];
  assign served_advance = served2_valid & ~served_late;
  assign late_due = time_now - LATE_STEP;

  // Rotate the lateness check
  always_ff @(posedge clk_wheel or negedge rst_n) begin
    if (!rst_n) begin
      rotation_group <= '0;
      rotation_armed <= 1'b0;
    end else if (phase[0]) begin
      rotation_armed <= active_view[rotation_group] & ~mask_view[rotation_group];
    end else if (phase[1]) begin
      rotation_armed <= 1'b0;
      if (rotation_group == GROUP_BITS'(GROUPS - 1)) begin
        rotation_group <= '0;
      end else begin
        rotation_group <= rotation_group + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_wheel) begin
    if (phase[0]) begin
      rotation_due <= due_view[rotation_group];
    end
  end

  assign rotation_lateness = time_now - rotation_due;
  assign rotation_write = phase[1] & rotation_armed & ~mask_view[rotation_group] & beyond_limit(rotation_lateness);

  // Add the period in banks
  // The period arrives from the descriptor read register in the cycle of the write. Each bank
  // of 16 groups adds it to its own copy of the served due time, so no single adder drives
  // all the due flops.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      due_write_value[bank] = served_advance ? served_due[bank] + DUE_BITS'(served_period) : late_due;
    end
  end

  // Decode the writers
  // Each writer owns one cycle of the slot: the service due time the first, the rotation
  // and the head and tail of a decision the second, the ring commit and its activation the
  // third. Head and tail therefore share one bus each.
  assign head_write_value = decision_write ? decision_next_head : ring_head;
  assign tail_write_value = decision_write ? decision_tail : ring_tail;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      write_served[group] = served2_valid & (served2_group == GROUP_BITS'(group));
      write_due[group] = write_served[group] | (rotation_write & (rotation_group == GROUP_BITS'(group)));
      write_decision[group] = decision_write & (decision_write_group == GROUP_BITS'(group));
      write_ring[group] = ring_commit & (ring_commit_group == GROUP_BITS'(group));
      write_activate[group] = write_ring[group] & ring_activate;
      write_deactivate[group] = write_ring[group] & ring_deactivate;
      write_head[group] = write_decision[group] | (write_ring[group] & ring_head_write);
      write_tail[group] = (write_decision[group] & ~decision_tail_cancel) | (write_ring[group] & ring_tail_write);
    end
  end

  // Write the group state
  always_ff @(posedge clk_wheel or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        due[group] <= '0;
        head[group] <= '0;
        tail[group] <= '0;
      end
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        if (write_activate[group]) begin
          active[group] <= 1'b1;
          due[group] <= time_now;
        end else if (write_due[group]) begin
          due[group] <= due_write_value[group / BANK_GROUPS];
        end
        if (write_deactivate[group]) begin
          active[group] <= 1'b0;
        end
        if (write_head[group]) begin
          head[group] <= head_write_value;
        end
        if (write_tail[group]) begin
          tail[group] <= tail_write_value;
        end
      end
    end
  end

  // Show the ring operation its group
  // The head and tail that a decision writes at the end of this cycle are passed on, so the
  // commit two cycles later builds on them.
  assign view_decision = decision_write & (decision_write_group == ring_view_group);
  assign ring_view_head = view_decision ? decision_next_head : head_view[ring_view_group];
  assign ring_view_tail = (view_decision & ~decision_tail_cancel) ? decision_tail : tail_view[ring_view_group];
  assign ring_view_active = active_view[ring_view_group];
  assign any_active = |active;

  // Copy the group of a register read
  // The configuration block holds the group from the start of the access, at least one
  // cycle before the sample, so this copy beside the select is always current and the
  // long wire from the configuration block ends in a register.
  always_ff @(posedge clk_wheel) begin
    due_read_select <= due_read_group;
  end

  // Sample one group for a register read
  always_ff @(posedge clk_wheel) begin
    if (due_read_load) begin
      due_read <= due_view[due_read_select];
      due_read_active <= active_view[due_read_select];
    end
  end

endmodule

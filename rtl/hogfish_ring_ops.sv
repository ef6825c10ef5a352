// Ring operation unit

module hogfish_ring_ops
  import hogfish_pkg::*;
#(
  parameter int GROUPS = 64
) (
  input  logic clk_engine,
  input  logic rst_n,
  input  logic first_cycle,
  input  logic last_cycle,
  input  logic run,
  input  logic link_push,
  input  logic link_push_unlink,
  input  logic [QUEUE_BITS-1:0] link_push_queue,
  output logic link_room,
  input  logic move_valid,
  input  logic [QUEUE_BITS-1:0] move_queue,
  input  logic [GROUP_BITS-1:0] move_group,
  output logic move_accept,
  input  logic config_request,
  output logic config_grant,
  input  logic [GROUP_BITS-1:0] profile_group,
  output logic profile_read_next,
  output logic profile_write_next,
  output logic [QUEUE_BITS-1:0] profile_address_next,
  output logic [63:0] profile_data_next,
  output logic [63:0] profile_mask_next,
  output logic [GROUP_BITS-1:0] ring_read_group,
  input  logic [QUEUE_BITS-1:0] ring_read_tail,
  input  logic ring_read_active,
  output logic ring_update,
  output logic [GROUP_BITS-1:0] ring_group,
  output logic ring_activate,
  output logic [GROUP_BITS-1:0] ring_activate_group,
  output logic ring_deactivate,
  output logic ring_tail_write,
  output logic [QUEUE_BITS-1:0] ring_tail,
  output logic [GROUPS-1:0] ring_mask,
  input  logic decision_valid,
  input  logic [GROUP_BITS-1:0] decision_group,
  input  logic [L1_LINKED:0] next_a,
  input  logic [QUEUE_BITS-1:0] next_b,
  input  logic [QUEUE_BITS-1:0] previous_a,
  output logic next_a_read_next,
  output logic next_a_write_next,
  output logic [QUEUE_BITS-1:0] next_a_address_next,
  output logic [15:0] next_a_data_next,
  output logic next_b_read_next,
  output logic next_b_write_next,
  output logic [QUEUE_BITS-1:0] next_b_address_next,
  output logic [15:0] next_b_data_next,
  output logic previous_a_read_next,
  output logic previous_a_write_next,
  output logic [QUEUE_BITS-1:0] previous_a_address_next,
  output logic [15:0] previous_a_data_next,
  output logic previous_b_write_next,
  output logic [QUEUE_BITS-1:0] previous_b_address_next,
  output logic [15:0] previous_b_data_next,
  output logic descriptor_write_next,
  output logic [GROUP_BITS-1:0] descriptor_address_next,
  output logic [63:0] descriptor_data_next,
  output logic [63:0] descriptor_mask_next,
  output logic busy
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef enum logic [1:0] {
    KIND_LINK = 2'd0,
    KIND_UNLINK = 2'd1,
    KIND_MOVE = 2'd2,
    KIND_RELINK = 2'd3
  } kind_t;

  // Ordered queue
  kind_t waiting_kind [DEPTH];
  logic [QUEUE_BITS-1:0] waiting_queue [DEPTH];
  logic [GROUP_BITS-1:0] waiting_group [DEPTH];
  logic [POINTER_BITS-1:0] waiting_head;
  logic [POINTER_BITS-1:0] waiting_tail;
  logic [POINTER_BITS:0] waiting_count;

  // Fetch stage
  logic [2:0] fetch_valid;
  kind_t fetch_kind [3];
  logic [QUEUE_BITS-1:0] fetch_queue [3];
  logic [GROUP_BITS-1:0] fetch_target [3];
  logic fetch_linked [3];

  // Held operations
  logic [1:0] held_valid;
  kind_t held_kind [2];
  logic [QUEUE_BITS-1:0] held_queue [2];
  logic [GROUP_BITS-1:0] held_group [2];
  logic [GROUP_BITS-1:0] held_target [2];
  logic [1:0] held_valid_next;
  kind_t held_kind_next [2];
  logic [QUEUE_BITS-1:0] held_queue_next [2];
  logic [GROUP_BITS-1:0] held_group_next [2];
  logic [GROUP_BITS-1:0] held_target_next [2];

  // Locked operations
  logic [3:0] locked_valid;
  kind_t locked_kind [4];
  logic [QUEUE_BITS-1:0] locked_queue [4];
  logic [GROUP_BITS-1:0] locked_group [4];
  logic [GROUP_BITS-1:0] locked_target [4];
  logic [QUEUE_BITS-1:0] locked_tail [4];
  logic locked_active [4];

  // Second half of a move
  logic relink_valid;
  logic [QUEUE_BITS-1:0] relink_queue;
  logic [GROUP_BITS-1:0] relink_group;
  logic relink_linked;

  // Pending link writes
  logic write_next_a;
  logic [QUEUE_BITS-1:0] write_next_a_address;
  logic [15:0] write_next_a_data;
  logic write_next_b;
  logic [QUEUE_BITS-1:0] write_next_b_address;
  logic [15:0] write_next_b_data;
  logic write_previous_a;
  logic [QUEUE_BITS-1:0] write_previous_a_address;
  logic [15:0] write_previous_a_data;
  logic write_previous_b;
  logic [QUEUE_BITS-1:0] write_previous_b_address;
  logic [15:0] write_previous_b_data;
  logic write_head;
  logic [QUEUE_BITS-1:0] write_head_value;

  logic idle;
  logic move_in_flight;
  logic move_of_head;
  logic head_blocked;
  logic space;
  logic issue_relink;
  logic issue_pop;
  logic lock;
  logic land;
  kind_t land_kind;
  logic [QUEUE_BITS-1:0] land_queue;
  logic [GROUP_BITS-1:0] land_group;
  logic [GROUP_BITS-1:0] land_target;
  logic relink_from_fetch;

  kind_t work_kind;
  logic [QUEUE_BITS-1:0] work_queue;
  logic [QUEUE_BITS-1:0] work_tail;
  logic work_linked;
  logic [QUEUE_BITS-1:0] work_next;
  logic [QUEUE_BITS-1:0] work_head;
  logic [QUEUE_BITS-1:0] work_previous;
  logic work_link;
  logic work_unlink;
  logic work_empty;
  logic work_single;

  logic [GROUPS-1:0] ring_mask_next;

  // Accept requests
  // Links and unlinks arrive in the second cycle of a slot and moves in the first, so the
  // queue takes at most one a cycle. A move leaves room for two link requests in flight.
  assign link_room = waiting_count <= (POINTER_BITS + 1)'(DEPTH - 2);
  assign move_accept = move_valid & first_cycle & (waiting_count <= (POINTER_BITS + 1)'(DEPTH - 3));

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      waiting_head <= '0;
      waiting_tail <= '0;
      waiting_count <= '0;
    end else begin
      if (link_push | move_accept) begin
        waiting_tail <= waiting_tail + 1'b1;
      end
      if (issue_pop) begin
        waiting_head <= waiting_head + 1'b1;
      end
      waiting_count <= waiting_count + (POINTER_BITS + 1)'(link_push | move_accept) - (POINTER_BITS + 1)'(issue_pop);
    end
  end

  always_ff @(posedge clk_engine) begin
    if (link_push) begin
      waiting_kind[waiting_tail] <= link_push_unlink ? KIND_UNLINK : KIND_LINK;
      waiting_queue[waiting_tail] <= link_push_queue;
      waiting_group[waiting_tail] <= '0;
    end else if (move_accept) begin
      waiting_kind[waiting_tail] <= KIND_MOVE;
      waiting_queue[waiting_tail] <= move_queue;
      waiting_group[waiting_tail] <= move_group;
    end
  end

  // Keep moves apart
  // Only one move is in flight at a time, and a later operation on its queue waits until the
  // profile holds the new group.
  always_comb begin
    move_in_flight = relink_valid;
    move_of_head = relink_valid & (relink_queue == waiting_queue[waiting_head]);
    for (int stage = 0; stage < 3; stage++) begin
      if (fetch_valid[stage] & ((fetch_kind[stage] == KIND_MOVE) | (fetch_kind[stage] == KIND_RELINK))) begin
        move_in_flight = 1'b1;
        move_of_head = move_of_head | (fetch_queue[stage] == waiting_queue[waiting_head]);
      end
    end
    for (int entry = 0; entry < 2; entry++) begin
      if (held_valid[entry] & (held_kind[entry] == KIND_MOVE)) begin
        move_in_flight = 1'b1;
        move_of_head = move_of_head | (held_queue[entry] == waiting_queue[waiting_head]);
      end
    end
    for (int stage = 0; stage < 4; stage++) begin
      if (locked_valid[stage] & (locked_kind[stage] == KIND_MOVE)) begin
        move_in_flight = 1'b1;
        move_of_head = move_of_head | (locked_queue[stage] == waiting_queue[waiting_head]);
      end
    end
    head_blocked = (waiting_kind[waiting_head] == KIND_MOVE) ? move_in_flight : move_of_head;
  end

  // Issue one profile access per slot
  // The access is in the first cycle of the slot. An operation is issued only when the held
  // entries will have room for it when its profile data returns.
  assign idle = ~(|fetch_valid) & ~(|held_valid) & ~(|locked_valid) & ~relink_valid;
  assign space = (2'(held_valid[0]) + 2'(held_valid[1]) - 2'(lock) + 2'(fetch_valid[2])) <= 2'd1;
  assign config_grant = last_cycle & run & config_request & idle;
  assign issue_relink = last_cycle & run & relink_valid & space;
  assign issue_pop = last_cycle & run & ~config_request & ~relink_valid & (waiting_count != '0) & ~head_blocked & space;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], issue_relink | issue_pop};
    end
  end

  always_ff @(posedge clk_engine) begin
    if (issue_relink) begin
      fetch_kind[0] <= KIND_RELINK;
      fetch_queue[0] <= relink_queue;
      fetch_target[0] <= relink_group;
      fetch_linked[0] <= relink_linked;
    end else begin
      fetch_kind[0] <= waiting_kind[waiting_head];
      fetch_queue[0] <= waiting_queue[waiting_head];
      fetch_target[0] <= waiting_group[waiting_head];
      fetch_linked[0] <= 1'b0;
    end
    for (int stage = 1; stage < 3; stage++) begin
      fetch_kind[stage] <= fetch_kind[stage-1];
      fetch_queue[stage] <= fetch_queue[stage-1];
      fetch_target[stage] <= fetch_target[stage-1];
      fetch_linked[stage] <= fetch_linked[stage-1];
    end
  end

  // Access the profile
  always_comb begin
    profile_read_next = issue_pop;
    profile_write_next = issue_relink;
    profile_address_next = issue_relink ? relink_queue : waiting_queue[waiting_head];
    profile_data_next = '0;
    profile_data_next[P_GROUP_LSB +: GROUP_BITS] = relink_group;
    profile_mask_next = '0;
    profile_mask_next[P_GROUP_LSB +: GROUP_BITS] = {GROUP_BITS{issue_relink}};
  end

  // Find the group
  always_comb begin
    land = 1'b0;
    land_kind = fetch_kind[2];
    land_queue = fetch_queue[2];
    land_group = profile_group;
    land_target = fetch_target[2];
    relink_from_fetch = 1'b0;
    if (fetch_valid[2]) begin
      case (fetch_kind[2])
        KIND_LINK,
        KIND_UNLINK: begin
          land = int'(profile_group) < GROUPS;
        end
        KIND_MOVE: begin
          if (profile_group != fetch_target[2]) begin
            if (int'(profile_group) < GROUPS) begin
              land = 1'b1;
            end else begin
              relink_from_fetch = 1'b1;
            end
          end
        end
        default: begin
          land = fetch_linked[2];
          land_kind = KIND_LINK;
          land_group = fetch_target[2];
        end
      endcase
    end
  end

  // Open the oldest held operation
  // Its group has been masked for a whole slot, so no winner naming it is in flight. It
  // still waits for a decision or an older operation on the same group whose writes have
  // not landed.
  assign lock = last_cycle & run & held_valid[0] &
                ~(decision_valid & (decision_group == held_group[0])) &
                ~(locked_valid[2] & (locked_group[2] == held_group[0]));

  always_comb begin
    held_valid_next = held_valid;
    held_kind_next = held_kind;
    held_queue_next = held_queue;
    held_group_next = held_group;
    held_target_next = held_target;
    if (lock) begin
      held_valid_next[0] = held_valid[1];
      held_kind_next[0] = held_kind[1];
      held_queue_next[0] = held_queue[1];
      held_group_next[0] = held_group[1];
      held_target_next[0] = held_target[1];
      held_valid_next[1] = 1'b0;
    end
    if (land) begin
      if (!held_valid_next[0]) begin
        held_valid_next[0] = 1'b1;
        held_kind_next[0] = land_kind;
        held_queue_next[0] = land_queue;
        held_group_next[0] = land_group;
        held_target_next[0] = land_target;
      end else begin
        held_valid_next[1] = 1'b1;
        held_kind_next[1] = land_kind;
        held_queue_next[1] = land_queue;
        held_group_next[1] = land_group;
        held_target_next[1] = land_target;
      end
    end
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge clk_engine) begin
    held_kind <= held_kind_next;
    held_queue <= held_queue_next;
    held_group <= held_group_next;
    held_target <= held_target_next;
  end

  // Sample tail and active bit
  assign ring_read_group = held_group[0];

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      locked_valid <= '0;
    end else begin
      locked_valid <= {locked_valid[2:0], lock};
    end
  end

  always_ff @(posedge clk_engine) begin
    locked_kind[0] <= held_kind[0];
    locked_queue[0] <= held_queue[0];
    locked_group[0] <= held_group[0];
    locked_target[0] <= held_target[0];
    locked_tail[0] <= ring_read_tail;
    locked_active[0] <= ring_read_active;
    for (int stage = 1; stage < 4; stage++) begin
      locked_kind[stage] <= locked_kind[stage-1];
      locked_queue[stage] <= locked_queue[stage-1];
      locked_group[stage] <= locked_group[stage-1];
      locked_target[stage] <= locked_target[stage-1];
      locked_tail[stage] <= locked_tail[stage-1];
      locked_active[stage] <= locked_active[stage-1];
    end
  end

  // Read and write links
  always_comb begin
    next_a_read_next = lock;
    next_a_write_next = locked_valid[3] & write_next_a;
    next_a_address_next = lock ? held_queue[0] : write_next_a_address;
    next_a_data_next = write_next_a_data;
    next_b_read_next = lock;
    next_b_write_next = locked_valid[3] & write_next_b;
    next_b_address_next = lock ? ring_read_tail : write_next_b_address;
    next_b_data_next = write_next_b_data;
    previous_a_read_next = lock;
    previous_a_write_next = locked_valid[3] & write_previous_a;
    previous_a_address_next = lock ? held_queue[0] : write_previous_a_address;
    previous_a_data_next = write_previous_a_data;
    previous_b_write_next = locked_valid[3] & write_previous_b;
    previous_b_address_next = write_previous_b_address;
    previous_b_data_next = write_previous_b_data;
    descriptor_write_next = locked_valid[3] & write_head;
    descriptor_address_next = locked_group[3];
    descriptor_data_next = '0;
    descriptor_data_next[D_HEAD_LSB +: QUEUE_BITS] = write_head_value;
    descriptor_mask_next = '0;
    descriptor_mask_next[D_HEAD_LSB +: QUEUE_BITS] = '1;
  end

  // Work out the operation
  assign work_kind = locked_kind[2];
  assign work_queue = locked_queue[2];
  assign work_tail = locked_tail[2];
  assign work_linked = next_a[L1_LINKED];
  assign work_next = next_a[QUEUE_BITS-1:0];
  assign work_head = next_b;
  assign work_previous = previous_a;
  assign work_link = locked_valid[2] & (work_kind == KIND_LINK) & ~work_linked;
  assign work_unlink = locked_valid[2] & (work_kind != KIND_LINK) & work_linked;
  assign work_empty = ~locked_active[2];
  assign work_single = work_next == work_queue;

  // Activate the group early
  assign ring_activate = work_link & work_empty;
  assign ring_activate_group = locked_group[2];

  // Update the wheel
  // Service writes the tails in the third cycle, so each tail needs only one write bus.
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      ring_update <= 1'b0;
    end else begin
      ring_update <= work_link | work_unlink;
    end
  end

  always_ff @(posedge clk_engine) begin
    ring_group <= locked_group[2];
    ring_deactivate <= work_unlink & work_single;
    ring_tail_write <= work_link | (work_unlink & ~work_single & (work_queue == work_tail));
    ring_tail <= work_link ? work_queue : work_previous;
  end

  always_ff @(posedge clk_engine) begin
    write_next_a <= work_link | work_unlink;
    write_next_a_address <= work_queue;
    write_next_a_data <= '0;
    write_next_b <= 1'b0;
    write_next_b_address <= work_previous;
    write_next_b_data <= '0;
    write_previous_a <= work_link;
    write_previous_a_address <= work_queue;
    write_previous_a_data <= '0;
    write_previous_b <= 1'b0;
    write_previous_b_address <= work_next;
    write_previous_b_data <= '0;
    write_head <= 1'b0;
    write_head_value <= work_next;
    if (work_link) begin
      write_next_a_data[L1_LINKED] <= 1'b1;
      if (work_empty) begin
        write_next_a_data[QUEUE_BITS-1:0] <= work_queue;
        write_previous_a_data[QUEUE_BITS-1:0] <= work_queue;
        write_head <= 1'b1;
        write_head_value <= work_queue;
      end else begin
        write_next_a_data[QUEUE_BITS-1:0] <= work_head;
        write_next_b <= 1'b1;
        write_next_b_address <= work_tail;
        write_next_b_data[L1_LINKED] <= 1'b1;
        write_next_b_data[QUEUE_BITS-1:0] <= work_queue;
        write_previous_a_data[QUEUE_BITS-1:0] <= work_tail;
        write_previous_b <= 1'b1;
        write_previous_b_address <= work_head;
        write_previous_b_data[QUEUE_BITS-1:0] <= work_queue;
      end
    end
    if (work_unlink & ~work_single) begin
      write_next_b <= 1'b1;
      write_next_b_data[L1_LINKED] <= 1'b1;
      write_next_b_data[QUEUE_BITS-1:0] <= work_next;
      write_previous_b <= 1'b1;
      write_previous_b_data[QUEUE_BITS-1:0] <= work_previous;
      write_head <= work_previous == work_tail;
    end
  end

  // Queue the second half of a move
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      relink_valid <= 1'b0;
    end else if (locked_valid[2] & (work_kind == KIND_MOVE)) begin
      relink_valid <= 1'b1;
    end else if (relink_from_fetch) begin
      relink_valid <= 1'b1;
    end else if (issue_relink) begin
      relink_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (locked_valid[2] & (work_kind == KIND_MOVE)) begin
      relink_queue <= work_queue;
      relink_group <= locked_target[2];
      relink_linked <= work_linked;
    end else if (relink_from_fetch) begin
      relink_queue <= fetch_queue[2];
      relink_group <= fetch_target[2];
      relink_linked <= 1'b0;
    end
  end

  // Mask held and locked groups
  // An activation is visible one cycle earlier than the other updates.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      ring_mask_next[group] = (held_valid_next[0] & (held_group_next[0] == GROUP_BITS'(group))) |
                              (held_valid_next[1] & (held_group_next[1] == GROUP_BITS'(group))) |
                              (lock & (held_group[0] == GROUP_BITS'(group))) |
                              (locked_valid[0] & (locked_group[0] == GROUP_BITS'(group))) |
                              (locked_valid[1] & (locked_group[1] == GROUP_BITS'(group))) |
                              (locked_valid[2] & ~ring_activate & (locked_group[2] == GROUP_BITS'(group)));
    end
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      ring_mask <= '0;
    end else begin
      ring_mask <= ring_mask_next;
    end
  end

  assign busy = (waiting_count != '0) | ~idle;

endmodule

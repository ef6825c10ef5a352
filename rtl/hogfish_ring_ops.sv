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
  output logic [GROUP_BITS-1:0] ring_view_group,
  input  logic [QUEUE_BITS-1:0] ring_view_head,
  input  logic [QUEUE_BITS-1:0] ring_view_tail,
  input  logic ring_view_active,
  output logic ring_commit,
  output logic [GROUP_BITS-1:0] ring_commit_group,
  output logic ring_head_write,
  output logic [QUEUE_BITS-1:0] ring_head,
  output logic ring_tail_write,
  output logic [QUEUE_BITS-1:0] ring_tail,
  output logic ring_activate,
  output logic ring_deactivate,
  input  logic serve_valid,
  input  logic [GROUP_BITS-1:0] serve_group,
  input  logic check_valid,
  input  logic [QUEUE_BITS-1:0] check_head,
  output logic decision_forward,
  output logic [QUEUE_BITS-1:0] decision_forward_next,
  output logic tail_cancel,
  input  logic [L1_LINKED:0] next_a,
  input  logic [QUEUE_BITS-1:0] previous_a,
  output logic next_a_read_next,
  output logic next_a_write_next,
  output logic [QUEUE_BITS-1:0] next_a_address_next,
  output logic [15:0] next_a_data_next,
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

  // Read, view and commit stages
  logic read_valid;
  kind_t read_kind;
  logic [QUEUE_BITS-1:0] read_queue;
  logic [GROUP_BITS-1:0] read_group;
  logic [GROUP_BITS-1:0] read_target;
  logic view_valid;
  kind_t view_kind;
  logic [QUEUE_BITS-1:0] view_queue;
  logic [GROUP_BITS-1:0] view_group;
  logic [GROUP_BITS-1:0] view_target;
  logic commit_valid;
  kind_t commit_kind;
  logic [QUEUE_BITS-1:0] commit_queue;
  logic [GROUP_BITS-1:0] commit_group;
  logic [GROUP_BITS-1:0] commit_target;
  logic [QUEUE_BITS-1:0] commit_head;
  logic [QUEUE_BITS-1:0] commit_tail;
  logic commit_active;
  logic commit_pending;

  // Forwarding selects of the link words
  logic forward_next_a;
  logic forward_next_b;
  logic forward_previous_a;
  logic forward_previous_b;

  // Second half of a move
  logic relink_valid;
  logic [QUEUE_BITS-1:0] relink_queue;
  logic [GROUP_BITS-1:0] relink_group;
  logic relink_linked;

  // Link writes of the last commit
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

  logic idle;
  logic move_in_flight;
  logic move_of_head;
  logic head_blocked;
  logic issue_relink;
  logic issue_pop;
  logic land;
  kind_t land_kind;
  logic [QUEUE_BITS-1:0] land_queue;
  logic [GROUP_BITS-1:0] land_group;
  logic [GROUP_BITS-1:0] land_target;
  logic relink_from_fetch;
  logic link_read;

  logic [L1_LINKED:0] work_word;
  logic work_linked;
  logic [QUEUE_BITS-1:0] work_next;
  logic [QUEUE_BITS-1:0] work_previous;
  logic work_link;
  logic work_unlink;
  logic work_empty;
  logic work_single;
  logic work_is_head;
  logic work_is_tail;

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
    if (read_valid & (read_kind == KIND_MOVE)) begin
      move_in_flight = 1'b1;
      move_of_head = move_of_head | (read_queue == waiting_queue[waiting_head]);
    end
    if (view_valid & (view_kind == KIND_MOVE)) begin
      move_in_flight = 1'b1;
      move_of_head = move_of_head | (view_queue == waiting_queue[waiting_head]);
    end
    if (commit_valid & (commit_kind == KIND_MOVE)) begin
      move_in_flight = 1'b1;
      move_of_head = move_of_head | (commit_queue == waiting_queue[waiting_head]);
    end
    head_blocked = (waiting_kind[waiting_head] == KIND_MOVE) ? move_in_flight : move_of_head;
  end

  // Issue one profile access per slot
  // The access is in the first cycle of the slot. An issued operation never waits.
  assign idle = ~(|fetch_valid) & ~read_valid & ~view_valid & ~commit_valid & ~relink_valid;
  assign config_grant = last_cycle & run & config_request & idle;
  assign issue_relink = last_cycle & run & relink_valid;
  assign issue_pop = last_cycle & run & ~config_request & ~relink_valid & (waiting_count != '0) & ~head_blocked;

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

  // Step through read, view and commit
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      view_valid <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      read_valid <= land;
      view_valid <= read_valid;
      commit_valid <= view_valid;
    end
  end

  always_ff @(posedge clk_engine) begin
    read_kind <= land_kind;
    read_queue <= land_queue;
    read_group <= land_group;
    read_target <= land_target;
    view_kind <= read_kind;
    view_queue <= read_queue;
    view_group <= read_group;
    view_target <= read_target;
    commit_kind <= view_kind;
    commit_queue <= view_queue;
    commit_group <= view_group;
    commit_target <= view_target;
  end

  // Sample the group and match the writes in flight
  // The view already carries the head and tail that the decision just ahead writes in this
  // cycle. The link writes of the operation just ahead land after this operation read its
  // words, so their addresses are compared here and the data taken at the commit.
  assign ring_view_group = view_group;

  always_ff @(posedge clk_engine) begin
    commit_head <= ring_view_head;
    commit_tail <= ring_view_tail;
    commit_active <= ring_view_active;
    commit_pending <= serve_valid & (serve_group == view_group);
    forward_next_a <= write_next_a & (write_next_a_address == view_queue);
    forward_next_b <= write_next_b & (write_next_b_address == view_queue);
    forward_previous_a <= write_previous_a & (write_previous_a_address == view_queue);
    forward_previous_b <= write_previous_b & (write_previous_b_address == view_queue);
  end

  // Read and write links
  // Link words are read in the first cycle of the slot, for every fetched operation, and
  // written in the second.
  assign link_read = fetch_valid[2];

  always_comb begin
    next_a_read_next = link_read;
    next_a_write_next = first_cycle & write_next_a;
    next_a_address_next = link_read ? fetch_queue[2] : write_next_a_address;
    next_a_data_next = write_next_a_data;
    next_b_write_next = first_cycle & write_next_b;
    next_b_address_next = write_next_b_address;
    next_b_data_next = write_next_b_data;
    previous_a_read_next = link_read;
    previous_a_write_next = first_cycle & write_previous_a;
    previous_a_address_next = link_read ? fetch_queue[2] : write_previous_a_address;
    previous_a_data_next = write_previous_a_data;
    previous_b_write_next = first_cycle & write_previous_b;
    previous_b_address_next = write_previous_b_address;
    previous_b_data_next = write_previous_b_data;
  end

  // Work out the operation
  always_comb begin
    if (forward_next_a) begin
      work_word = write_next_a_data[L1_LINKED:0];
    end else if (forward_next_b) begin
      work_word = write_next_b_data[L1_LINKED:0];
    end else begin
      work_word = next_a;
    end
    if (forward_previous_a) begin
      work_previous = write_previous_a_data[QUEUE_BITS-1:0];
    end else if (forward_previous_b) begin
      work_previous = write_previous_b_data[QUEUE_BITS-1:0];
    end else begin
      work_previous = previous_a;
    end
  end

  assign work_linked = work_word[L1_LINKED];
  assign work_next = work_word[QUEUE_BITS-1:0];
  assign work_link = commit_valid & (commit_kind == KIND_LINK) & ~work_linked;
  assign work_unlink = commit_valid & (commit_kind != KIND_LINK) & work_linked;
  assign work_empty = ~commit_active;
  assign work_single = work_next == commit_queue;
  assign work_is_head = commit_queue == commit_head;
  assign work_is_tail = commit_queue == commit_tail;

  // Commit head, tail and active bit
  assign ring_commit = work_link | work_unlink;
  assign ring_commit_group = commit_group;
  assign ring_activate = work_link & work_empty;
  assign ring_deactivate = work_unlink & work_single;
  assign ring_head_write = ring_activate | (work_unlink & ~work_single & work_is_head);
  assign ring_head = work_link ? commit_queue : work_next;
  assign ring_tail_write = work_link | (work_unlink & ~work_single & work_is_tail);
  assign ring_tail = work_link ? commit_queue : work_previous;

  // Register the link writes
  // They are loaded at every commit cycle, so a slot with no acting operation leaves no
  // valid write for the next one to forward.
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      write_next_a <= 1'b0;
      write_next_b <= 1'b0;
      write_previous_a <= 1'b0;
      write_previous_b <= 1'b0;
      tail_cancel <= 1'b0;
    end else if (last_cycle) begin
      write_next_a <= work_link | work_unlink;
      write_next_b <= (work_link & ~work_empty) | (work_unlink & ~work_single);
      write_previous_a <= work_link;
      write_previous_b <= (work_link & ~work_empty) | (work_unlink & ~work_single);
      tail_cancel <= work_unlink & commit_pending & work_is_head;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (last_cycle) begin
      write_next_a_address <= commit_queue;
      write_next_a_data <= '0;
      write_next_b_data <= '0;
      write_previous_a_address <= commit_queue;
      write_previous_a_data <= '0;
      write_previous_b_data <= '0;
      if (work_link) begin
        write_next_a_data[L1_LINKED] <= 1'b1;
        write_next_b_address <= commit_tail;
        write_next_b_data[L1_LINKED] <= 1'b1;
        write_next_b_data[QUEUE_BITS-1:0] <= commit_queue;
        write_previous_b_address <= commit_head;
        write_previous_b_data[QUEUE_BITS-1:0] <= commit_queue;
        if (work_empty) begin
          write_next_a_data[QUEUE_BITS-1:0] <= commit_queue;
          write_previous_a_data[QUEUE_BITS-1:0] <= commit_queue;
        end else begin
          write_next_a_data[QUEUE_BITS-1:0] <= commit_head;
          write_previous_a_data[QUEUE_BITS-1:0] <= commit_tail;
        end
      end else begin
        write_next_b_address <= work_previous;
        write_next_b_data[L1_LINKED] <= 1'b1;
        write_next_b_data[QUEUE_BITS-1:0] <= work_next;
        write_previous_b_address <= work_next;
        write_previous_b_data[QUEUE_BITS-1:0] <= work_previous;
      end
    end
  end

  // Correct the next link of the decision
  // The ring operation of the same slot writes its link words after the decision read the
  // successor of its head. Only the previous-queue write can name that head outside the
  // unlink of the head itself, which the decision precedes.
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      decision_forward <= 1'b0;
    end else begin
      decision_forward <= check_valid & write_next_b & (write_next_b_address == check_head);
    end
  end

  assign decision_forward_next = write_next_b_data[QUEUE_BITS-1:0];

  // Queue the second half of a move
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      relink_valid <= 1'b0;
    end else if (commit_valid & (commit_kind == KIND_MOVE)) begin
      relink_valid <= 1'b1;
    end else if (relink_from_fetch) begin
      relink_valid <= 1'b1;
    end else if (issue_relink) begin
      relink_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (commit_valid & (commit_kind == KIND_MOVE)) begin
      relink_queue <= commit_queue;
      relink_group <= commit_target;
      relink_linked <= work_linked;
    end else if (relink_from_fetch) begin
      relink_queue <= fetch_queue[2];
      relink_group <= fetch_target[2];
      relink_linked <= 1'b0;
    end
  end

  assign busy = (waiting_count != '0) | ~idle | write_next_a | write_next_b | write_previous_a | write_previous_b;

endmodule

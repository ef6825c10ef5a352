// Shaping engine

module hogfish_engine
  import hogfish_pkg::*;
#(
  parameter int GROUPS = 64
) (
  input  logic clk,
  input  logic clk_wheel,
  input  logic clk_engine,
  input  logic rst_n,
  input  logic test_mode,
  input  logic notify_valid,
  input  logic notify_dequeue,
  input  logic [QUEUE_BITS-1:0] notify_queue,
  input  logic [LENGTH_BITS-1:0] notify_length,
  output logic notify_ready,
  output logic eligible_valid,
  output logic [QUEUE_BITS-1:0] eligible_queue,
  input  logic eligible_ready,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic cfg_done,
  output logic [31:0] cfg_rdata,
  output logic wheel_enable,
  output logic engine_enable,
  output logic init_done,
  input  logic bist_enable,
  input  logic bist_port_b,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [8:0] bist_address,
  input  logic bist_data,
  output logic [MACROS-1:0] bist_fail
);

  // Time and slot
  logic [TIME_BITS-1:0] time_now;
  logic [DUE_BITS-1:0] entry_time;
  logic [2:0] phase;
  logic init_pending;
  logic sweep_write_next;
  logic [QUEUE_BITS-1:0] sweep_address_next;

  // Notification intake
  logic note_valid;
  logic note_dequeue;
  logic [QUEUE_BITS-1:0] note_queue;
  logic [LENGTH_BITS-1:0] note_length;
  logic note_take;
  logic intake_pending;

  // Output stage
  logic push;
  logic [QUEUE_BITS-1:0] push_queue;
  logic room;
  logic output_pending;

  // Wheel
  logic accept;
  logic [GROUP_BITS-1:0] descriptor_group;
  logic serve_valid;
  logic [GROUP_BITS-1:0] serve_group;
  logic [QUEUE_BITS-1:0] serve_head;
  logic [QUEUE_BITS-1:0] profile_head;
  logic [QUEUE_BITS-1:0] stamp_head;
  logic [QUEUE_BITS-1:0] link_head;
  logic any_active;
  logic [GROUP_BITS-1:0] ring_view_group;
  logic [QUEUE_BITS-1:0] ring_view_head;
  logic [QUEUE_BITS-1:0] ring_view_tail;
  logic ring_view_active;
  logic ring_commit;
  logic [GROUP_BITS-1:0] ring_commit_group;
  logic ring_head_write;
  logic [QUEUE_BITS-1:0] ring_head;
  logic ring_tail_write;
  logic [QUEUE_BITS-1:0] ring_tail;
  logic ring_activate;
  logic ring_deactivate;
  logic due_read_load;
  logic [GROUP_BITS-1:0] due_read_group;
  logic [DUE_BITS-1:0] due_read;
  logic due_read_active;

  // Server
  logic head_read_next;
  logic decision_valid;
  logic [QUEUE_BITS-1:0] decision_queue;
  logic check_valid;
  logic [QUEUE_BITS-1:0] check_head;
  logic decision_forward;
  logic [QUEUE_BITS-1:0] decision_forward_next;
  logic tail_cancel;
  logic decision_write;
  logic [GROUP_BITS-1:0] decision_write_group;
  logic [QUEUE_BITS-1:0] decision_next_head;
  logic [QUEUE_BITS-1:0] decision_tail;
  logic server_busy;

  // Link manager
  logic ring_room;
  logic notice_valid;
  logic notice_dequeue;
  logic [QUEUE_BITS-1:0] notice_queue;
  logic [LENGTH_BITS-1:0] notice_length;
  logic queue_emptied;
  logic queue_filled;
  logic link_push;
  logic link_push_unlink;
  logic [QUEUE_BITS-1:0] link_push_queue;
  logic underflow;
  logic link_backlog_read_next;
  logic [QUEUE_BITS-1:0] link_backlog_read_address_next;
  logic link_backlog_write_next;
  logic [QUEUE_BITS-1:0] link_backlog_write_address_next;
  logic [BACKLOG_BITS-1:0] link_backlog_write_data_next;
  logic link_busy;

  // Credit updater
  logic credit_profile_read_next;
  logic [QUEUE_BITS-1:0] credit_profile_address_next;
  logic credit_a_read_next;
  logic credit_a_write_next;
  logic [QUEUE_BITS-1:0] credit_a_address_next;
  logic [31:0] credit_a_data_next;
  logic credit_b_read_next;
  logic credit_b_write_next;
  logic [QUEUE_BITS-1:0] credit_b_address_next;
  logic [31:0] credit_b_data_next;
  logic stamp_a_write_next;
  logic [QUEUE_BITS-1:0] stamp_a_address_next;
  logic [31:0] stamp_a_data_next;
  logic stamp_b_read_next;
  logic stamp_b_write_next;
  logic [QUEUE_BITS-1:0] stamp_b_address_next;
  logic [31:0] stamp_b_data_next;
  logic credit_busy;

  // Ring operations
  logic move_valid;
  logic [QUEUE_BITS-1:0] move_queue;
  logic [GROUP_BITS-1:0] move_group;
  logic move_accept;
  logic config_request;
  logic config_grant;
  logic ring_profile_read_next;
  logic ring_profile_write_next;
  logic [QUEUE_BITS-1:0] ring_profile_address_next;
  logic [63:0] ring_profile_data_next;
  logic [63:0] ring_profile_mask_next;
  logic next_a_read_next;
  logic next_a_write_next;
  logic [QUEUE_BITS-1:0] next_a_address_next;
  logic [15:0] next_a_data_next;
  logic next_b_write_next;
  logic [QUEUE_BITS-1:0] next_b_address_next;
  logic [15:0] next_b_data_next;
  logic previous_a_read_next;
  logic previous_a_write_next;
  logic [QUEUE_BITS-1:0] previous_a_address_next;
  logic [15:0] previous_a_data_next;
  logic previous_b_write_next;
  logic [QUEUE_BITS-1:0] previous_b_address_next;
  logic [15:0] previous_b_data_next;
  logic ring_busy;

  // Mover
  logic move_push;
  logic [QUEUE_BITS-1:0] move_push_queue;
  logic [GROUP_BITS-1:0] move_push_group;
  logic move_room;
  logic moves_write;
  logic [7:0] moves_write_address;
  logic [15:0] moves_write_data;
  logic moves_read;
  logic [7:0] moves_read_address;
  logic [15:0] moves_read_data;
  logic mover_busy;

  // Configuration
  logic config_pending;
  logic config_profile_read_next;
  logic config_profile_write_next;
  logic [QUEUE_BITS-1:0] config_profile_address_next;
  logic [63:0] config_profile_data_next;
  logic [63:0] config_profile_mask_next;
  logic config_descriptor_read_next;
  logic config_descriptor_write_next;
  logic [GROUP_BITS-1:0] config_descriptor_address_next;
  logic [63:0] config_descriptor_data_next;
  logic [63:0] config_descriptor_mask_next;
  logic config_credit_read_next;
  logic [QUEUE_BITS-1:0] config_credit_address_next;
  logic config_backlog_read_next;
  logic [QUEUE_BITS-1:0] config_backlog_address_next;
  logic config_busy;

  // Macro pins and read registers
  logic p_read;
  logic p_write;
  logic [QUEUE_BITS-1:0] p_address;
  logic [63:0] p_data;
  logic [63:0] p_mask;
  logic [63:0] p_q;
  logic d_read;
  logic d_write;
  logic [GROUP_BITS-1:0] d_address;
  logic [63:0] d_data;
  logic [63:0] d_mask;
  logic [63:0] d_q;
  logic c1_a_read;
  logic c1_a_write;
  logic [QUEUE_BITS-1:0] c1_a_address;
  logic [31:0] c1_a_data;
  logic [31:0] c1_a_mask;
  logic [31:0] c1_a_q;
  logic c1_b_read;
  logic c1_b_write;
  logic [QUEUE_BITS-1:0] c1_b_address;
  logic [31:0] c1_b_data;
  logic [31:0] c1_b_mask;
  logic [31:0] c1_b_q;
  logic c2_a_read;
  logic c2_a_write;
  logic [QUEUE_BITS-1:0] c2_a_address;
  logic [31:0] c2_a_data;
  logic [31:0] c2_a_mask;
  logic [31:0] c2_a_q;
  logic c2_b_read;
  logic c2_b_write;
  logic [QUEUE_BITS-1:0] c2_b_address;
  logic [31:0] c2_b_data;
  logic [31:0] c2_b_mask;
  logic [31:0] c2_b_q;
  logic c3_a_read;
  logic c3_a_write;
  logic [QUEUE_BITS-1:0] c3_a_address;
  logic [31:0] c3_a_data;
  logic [31:0] c3_a_mask;
  logic [31:0] c3_a_q;
  logic c3_b_read;
  logic c3_b_write;
  logic [QUEUE_BITS-1:0] c3_b_address;
  logic [31:0] c3_b_data;
  logic [31:0] c3_b_mask;
  logic [31:0] c3_b_q;
  logic l1_a_read;
  logic l1_a_write;
  logic [QUEUE_BITS-1:0] l1_a_address;
  logic [15:0] l1_a_data;
  logic [15:0] l1_a_mask;
  logic [15:0] l1_a_q;
  logic l1_b_read;
  logic l1_b_write;
  logic [QUEUE_BITS-1:0] l1_b_address;
  logic [15:0] l1_b_data;
  logic [15:0] l1_b_mask;
  logic [15:0] l1_b_q;
  logic l2_a_read;
  logic l2_a_write;
  logic [QUEUE_BITS-1:0] l2_a_address;
  logic [15:0] l2_a_data;
  logic [15:0] l2_a_mask;
  logic [15:0] l2_a_q;
  logic l2_b_read;
  logic l2_b_write;
  logic [QUEUE_BITS-1:0] l2_b_address;
  logic [15:0] l2_b_data;
  logic [15:0] l2_b_mask;
  logic [15:0] l2_b_q;
  logic [15:0] moves_write_q;
  logic macro_busy;
  logic [161:0] read_unused;

  hogfish_time_base u_time_base (
    .clk      (clk),
    .rst_n      (rst_n),
    .time_now   (time_now),
    .entry_time (entry_time)
  );

  hogfish_sequencer u_sequencer (
    .clk                (clk),
    .clk_engine         (clk_engine),
    .rst_n              (rst_n),
    .phase              (phase),
    .init_done          (init_done),
    .init_pending       (init_pending),
    .sweep_write_next   (sweep_write_next),
    .sweep_address_next (sweep_address_next)
  );

  hogfish_intake u_intake (
    .clk            (clk),
    .clk_engine     (clk_engine),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .notify_valid   (notify_valid),
    .notify_dequeue (notify_dequeue),
    .notify_queue   (notify_queue),
    .notify_length  (notify_length),
    .notify_ready   (notify_ready),
    .accept         (init_done),
    .note_valid     (note_valid),
    .note_dequeue   (note_dequeue),
    .note_queue     (note_queue),
    .note_length    (note_length),
    .note_take      (note_take),
    .pending        (intake_pending),
    .bist_enable    (bist_enable),
    .bist_port_b    (bist_port_b),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[MEM_NF])
  );

  hogfish_output u_output (
    .clk_engine     (clk_engine),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .push           (push),
    .push_queue     (push_queue),
    .room           (room),
    .eligible_valid (eligible_valid),
    .eligible_queue (eligible_queue),
    .eligible_ready (eligible_ready),
    .pending        (output_pending),
    .bist_enable    (bist_enable),
    .bist_port_b    (bist_port_b),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[MEM_EF])
  );

  hogfish_wheel #(
    .GROUPS (GROUPS)
  ) u_wheel (
    .clk_wheel            (clk_wheel),
    .rst_n                (rst_n),
    .time_now             (time_now[DUE_BITS-1:0]),
    .entry_time           (entry_time),
    .phase                (phase),
    .serve_allow          (room & init_done),
    .accept               (accept),
    .descriptor_group     (descriptor_group),
    .serve_valid          (serve_valid),
    .serve_group          (serve_group),
    .serve_head           (serve_head),
    .profile_head         (profile_head),
    .stamp_head           (stamp_head),
    .link_head            (link_head),
    .served_period        (d_q[D_PERIOD_LSB +: PERIOD_BITS]),
    .decision_write       (decision_write),
    .decision_write_group (decision_write_group),
    .decision_next_head   (decision_next_head),
    .decision_tail        (decision_tail),
    .decision_tail_cancel (tail_cancel),
    .ring_commit          (ring_commit),
    .ring_commit_group    (ring_commit_group),
    .ring_head_write      (ring_head_write),
    .ring_head            (ring_head),
    .ring_tail_write      (ring_tail_write),
    .ring_tail            (ring_tail),
    .ring_activate        (ring_activate),
    .ring_deactivate      (ring_deactivate),
    .ring_view_group      (ring_view_group),
    .ring_view_head       (ring_view_head),
    .ring_view_tail       (ring_view_tail),
    .ring_view_active     (ring_view_active),
    .any_active           (any_active),
    .due_read_load        (due_read_load),
    .due_read_group       (due_read_group),
    .due_read             (due_read),
    .due_read_active      (due_read_active)
  );

  hogfish_server u_server (
    .clk_engine            (clk_engine),
    .rst_n                 (rst_n),
    .serve_valid           (serve_valid),
    .serve_group           (serve_group),
    .serve_head            (serve_head),
    .next_link             (l1_a_q[QUEUE_BITS-1:0]),
    .decision_forward      (decision_forward),
    .decision_forward_next (decision_forward_next),
    .head_read_next        (head_read_next),
    .decision_valid        (decision_valid),
    .decision_queue        (decision_queue),
    .check_valid           (check_valid),
    .check_head            (check_head),
    .decision_write        (decision_write),
    .decision_write_group  (decision_write_group),
    .decision_next_head    (decision_next_head),
    .decision_tail         (decision_tail),
    .busy                  (server_busy)
  );

  hogfish_credit u_credit (
    .clk_engine            (clk_engine),
    .rst_n                 (rst_n),
    .add_cycle             (phase[1]),
    .time_now              (time_now),
    .notice_valid          (notice_valid),
    .notice_dequeue        (notice_dequeue),
    .notice_queue          (notice_queue),
    .notice_length         (notice_length),
    .queue_emptied         (queue_emptied),
    .queue_filled          (queue_filled),
    .decision_valid        (decision_valid),
    .decision_queue        (decision_queue),
    .profile_rate          (p_q[P_RATE_LSB +: RATE_BITS]),
    .profile_burst         (p_q[P_BURST_LSB +: BURST_BITS]),
    .credit_a              (c1_a_q),
    .credit_b              (c1_b_q),
    .stamp_a               (c2_a_q),
    .stamp_b               (c2_b_q),
    .profile_read_next     (credit_profile_read_next),
    .profile_address_next  (credit_profile_address_next),
    .credit_a_read_next    (credit_a_read_next),
    .credit_a_write_next   (credit_a_write_next),
    .credit_a_address_next (credit_a_address_next),
    .credit_a_data_next    (credit_a_data_next),
    .credit_b_read_next    (credit_b_read_next),
    .credit_b_write_next   (credit_b_write_next),
    .credit_b_address_next (credit_b_address_next),
    .credit_b_data_next    (credit_b_data_next),
    .stamp_a_write_next    (stamp_a_write_next),
    .stamp_a_address_next  (stamp_a_address_next),
    .stamp_a_data_next     (stamp_a_data_next),
    .stamp_b_read_next     (stamp_b_read_next),
    .stamp_b_write_next    (stamp_b_write_next),
    .stamp_b_address_next  (stamp_b_address_next),
    .stamp_b_data_next     (stamp_b_data_next),
    .push                  (push),
    .push_queue            (push_queue),
    .busy                  (credit_busy)
  );

  hogfish_link u_link (
    .clk_engine                 (clk_engine),
    .rst_n                      (rst_n),
    .phase                      (phase),
    .run                        (init_done),
    .note_valid                 (note_valid),
    .note_dequeue               (note_dequeue),
    .note_queue                 (note_queue),
    .note_length                (note_length),
    .note_take                  (note_take),
    .ring_room                  (ring_room),
    .backlog                    (c3_a_q),
    .backlog_read_next          (link_backlog_read_next),
    .backlog_read_address_next  (link_backlog_read_address_next),
    .backlog_write_next         (link_backlog_write_next),
    .backlog_write_address_next (link_backlog_write_address_next),
    .backlog_write_data_next    (link_backlog_write_data_next),
    .notice_valid               (notice_valid),
    .notice_dequeue             (notice_dequeue),
    .notice_queue               (notice_queue),
    .notice_length              (notice_length),
    .queue_emptied              (queue_emptied),
    .queue_filled               (queue_filled),
    .ring_push                  (link_push),
    .ring_push_unlink           (link_push_unlink),
    .ring_push_queue            (link_push_queue),
    .underflow                  (underflow),
    .busy                       (link_busy)
  );

  hogfish_ring_ops #(
    .GROUPS (GROUPS)
  ) u_ring_ops (
    .clk_engine              (clk_engine),
    .rst_n                   (rst_n),
    .first_cycle             (phase[0]),
    .last_cycle              (phase[2]),
    .run                     (init_done),
    .link_push               (link_push),
    .link_push_unlink        (link_push_unlink),
    .link_push_queue         (link_push_queue),
    .link_room               (ring_room),
    .move_valid              (move_valid),
    .move_queue              (move_queue),
    .move_group              (move_group),
    .move_accept             (move_accept),
    .config_request          (config_request),
    .config_grant            (config_grant),
    .profile_group           (p_q[P_GROUP_LSB +: GROUP_BITS]),
    .profile_read_next       (ring_profile_read_next),
    .profile_write_next      (ring_profile_write_next),
    .profile_address_next    (ring_profile_address_next),
    .profile_data_next       (ring_profile_data_next),
    .profile_mask_next       (ring_profile_mask_next),
    .ring_view_group         (ring_view_group),
    .ring_view_head          (ring_view_head),
    .ring_view_tail          (ring_view_tail),
    .ring_view_active        (ring_view_active),
    .ring_commit             (ring_commit),
    .ring_commit_group       (ring_commit_group),
    .ring_head_write         (ring_head_write),
    .ring_head               (ring_head),
    .ring_tail_write         (ring_tail_write),
    .ring_tail               (ring_tail),
    .ring_activate           (ring_activate),
    .ring_deactivate         (ring_deactivate),
    .serve_valid             (serve_valid),
    .serve_group             (serve_group),
    .check_valid             (check_valid),
    .check_head              (check_head),
    .decision_forward        (decision_forward),
    .decision_forward_next   (decision_forward_next),
    .tail_cancel             (tail_cancel),
    .next_a                  (l1_a_q[L1_LINKED:0]),
    .previous_a              (l2_a_q[QUEUE_BITS-1:0]),
    .next_a_read_next        (next_a_read_next),
    .next_a_write_next       (next_a_write_next),
    .next_a_address_next     (next_a_address_next),
    .next_a_data_next        (next_a_data_next),
    .next_b_write_next       (next_b_write_next),
    .next_b_address_next     (next_b_address_next),
    .next_b_data_next        (next_b_data_next),
    .previous_a_read_next    (previous_a_read_next),
    .previous_a_write_next   (previous_a_write_next),
    .previous_a_address_next (previous_a_address_next),
    .previous_a_data_next    (previous_a_data_next),
    .previous_b_write_next   (previous_b_write_next),
    .previous_b_address_next (previous_b_address_next),
    .previous_b_data_next    (previous_b_data_next),
    .busy                    (ring_busy)
  );

  hogfish_mover u_mover (
    .clk_engine    (clk_engine),
    .rst_n         (rst_n),
    .push          (move_push),
    .push_queue    (move_push_queue),
    .push_group    (move_push_group),
    .push_room     (move_room),
    .move_valid    (move_valid),
    .move_queue    (move_queue),
    .move_group    (move_group),
    .move_accept   (move_accept),
    .write         (moves_write),
    .write_address (moves_write_address),
    .write_data    (moves_write_data),
    .read          (moves_read),
    .read_address  (moves_read_address),
    .read_data     (moves_read_data[MV_GROUP_LSB+GROUP_BITS-1:0]),
    .busy          (mover_busy)
  );

  hogfish_config #(
    .GROUPS (GROUPS)
  ) u_config (
    .clk                     (clk),
    .clk_engine              (clk_engine),
    .rst_n                   (rst_n),
    .cfg_valid               (cfg_valid),
    .cfg_write               (cfg_write),
    .cfg_address             (cfg_address),
    .cfg_wdata               (cfg_wdata),
    .cfg_done                (cfg_done),
    .cfg_rdata               (cfg_rdata),
    .pending                 (config_pending),
    .run                     (init_done),
    .config_request          (config_request),
    .config_grant            (config_grant),
    .profile                 (p_q[P_BURST_LSB+BURST_BITS-1:0]),
    .profile_read_next       (config_profile_read_next),
    .profile_write_next      (config_profile_write_next),
    .profile_address_next    (config_profile_address_next),
    .profile_data_next       (config_profile_data_next),
    .profile_mask_next       (config_profile_mask_next),
    .period                  (d_q[D_PERIOD_LSB +: PERIOD_BITS]),
    .descriptor_read_next    (config_descriptor_read_next),
    .descriptor_write_next   (config_descriptor_write_next),
    .descriptor_address_next (config_descriptor_address_next),
    .descriptor_data_next    (config_descriptor_data_next),
    .descriptor_mask_next    (config_descriptor_mask_next),
    .credit                  (c1_a_q),
    .credit_read_next        (config_credit_read_next),
    .credit_address_next     (config_credit_address_next),
    .backlog                 (c3_a_q),
    .backlog_read_next       (config_backlog_read_next),
    .backlog_address_next    (config_backlog_address_next),
    .due                     (due_read),
    .due_active              (due_read_active),
    .due_read_load           (due_read_load),
    .due_read_group          (due_read_group),
    .move_push               (move_push),
    .move_push_queue         (move_push_queue),
    .move_push_group         (move_push_group),
    .move_room               (move_room),
    .underflow               (underflow),
    .init_done               (init_done),
    .busy                    (config_busy)
  );

  // Merge the profile port
  hogfish_mem_port #(
    .ADDRESS_BITS (QUEUE_BITS),
    .DATA_BITS    (64),
    .SOURCES      (3)
  ) u_port_p (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    ({credit_profile_read_next, config_profile_read_next, ring_profile_read_next}),
    .write_next   ({1'b0, config_profile_write_next, ring_profile_write_next}),
    .address_next ({credit_profile_address_next, config_profile_address_next, ring_profile_address_next}),
    .data_next    ({64'd0, config_profile_data_next, ring_profile_data_next}),
    .mask_next    ({64'd0, config_profile_mask_next, ring_profile_mask_next}),
    .late_next    (head_read_next),
    .late_address (profile_head),
    .read         (p_read),
    .write        (p_write),
    .address      (p_address),
    .data         (p_data),
    .mask         (p_mask)
  );

  // Merge the descriptor port
  // The period read of a decision takes the late path, with its address from the wheel's own
  // copy of the winner, so the accept loads one select flop here instead of the whole pin
  // register. Only the configuration block writes D.
  hogfish_mem_port #(
    .ADDRESS_BITS (GROUP_BITS),
    .DATA_BITS    (64),
    .SOURCES      (1)
  ) u_port_d (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    (config_descriptor_read_next),
    .write_next   (config_descriptor_write_next),
    .address_next (config_descriptor_address_next),
    .data_next    (config_descriptor_data_next),
    .mask_next    (config_descriptor_mask_next),
    .late_next    (accept),
    .late_address (descriptor_group),
    .read         (d_read),
    .write        (d_write),
    .address      (d_address),
    .data         (d_data),
    .mask         (d_mask)
  );

  // Merge the credit ports
  hogfish_mem_port #(
    .ADDRESS_BITS (QUEUE_BITS),
    .DATA_BITS    (32),
    .SOURCES      (3)
  ) u_port_c1_a (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    ({1'b0, config_credit_read_next, credit_a_read_next}),
    .write_next   ({sweep_write_next, 1'b0, credit_a_write_next}),
    .address_next ({sweep_address_next, config_credit_address_next, credit_a_address_next}),
    .data_next    ({32'd0, 32'd0, credit_a_data_next}),
    .mask_next    ({32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFF}),
    .late_next    (1'b0),
    .late_address ('0),
    .read         (c1_a_read),
    .write        (c1_a_write),
    .address      (c1_a_address),
    .data         (c1_a_data),
    .mask         (c1_a_mask)
  );

  hogfish_mem_port #(
    .ADDRESS_BITS (QUEUE_BITS),
    .DATA_BITS    (32),
    .SOURCES      (1)
  ) u_port_c1_b (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    (credit_b_read_next),
    .write_next   (credit_b_write_next),
    .address_next (credit_b_address_next),
    .data_next    (credit_b_data_next),
    .mask_next    (32'hFFFF_FFFF),
    .late_next    (1'b0),
    .late_address ('0),
    .read         (c1_b_read),
    .write        (c1_b_write),
    .address      (c1_b_address),
    .data         (c1_b_data),
    .mask         (c1_b_mask)
  );

  // Merge the timestamp ports
  hogfish_mem_port #(
    .ADDRESS_BITS (QUEUE_BITS),
    .DATA_BITS    (32),
    .SOURCES      (2)
  ) u_port_c2_a (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    (2'b00),
    .write_next   ({sweep_write_next, stamp_a_write_next}),
    .address_next ({sweep_address_next, stamp_a_address_next}),
    .data_next    ({32'd0, stamp_a_data_next}),
    .mask_next    ({32'hFFFF_FFFF, 32'hFFFF_FFFF}),
    .late_next    (head_read_next),
    .late_address (stamp_head),
    .read         (c2_a_read),
    .write        (c2_a_write),
    .address      (c2_a_address),
    .data         (c2_a_data),
    .mask         (c2_a_mask)
  );

  hogfish_mem_port #(
    .ADDRESS_BITS (QUEUE_BITS),
    .DATA_BITS    (32),
    .SOURCES      (1)
  ) u_port_c2_b (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    (stamp_b_read_next),
    .write_next   (stamp_b_write_next),
    .address_next (stamp_b_address_next),
    .data_next    (stamp_b_data_next),
    .mask_next    (32'hFFFF_FFFF),
    .late_next    (1'b0),
    .late_address ('0),
    .read         (c2_b_read),
    .write        (c2_b_write),
    .address      (c2_b_address),
    .data         (c2_b_data),
    .mask         (c2_b_mask)
  );

  // Merge the backlog ports
  hogfish_mem_port #(
    .ADDRESS_BITS (QUEUE_BITS),
    .DATA_BITS    (32),
    .SOURCES      (3)
  ) u_port_c3_a (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    ({1'b0, config_backlog_read_next, link_backlog_read_next}),
    .write_next   ({sweep_write_next, 1'b0, 1'b0}),
    .address_next ({sweep_address_next, config_backlog_address_next, link_backlog_read_address_next}),
    .data_next    ({32'd0, 32'd0, 32'd0}),
    .mask_next    ({32'hFFFF_FFFF, 32'd0, 32'd0}),
    .late_next    (1'b0),
    .late_address ('0),
    .read         (c3_a_read),
    .write        (c3_a_write),
    .address      (c3_a_address),
    .data         (c3_a_data),
    .mask         (c3_a_mask)
  );

  hogfish_mem_port #(
    .ADDRESS_BITS (QUEUE_BITS),
    .DATA_BITS    (32),
    .SOURCES      (1)
  ) u_port_c3_b (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    (1'b0),
    .write_next   (link_backlog_write_next),
    .address_next (link_backlog_write_address_next),
    .data_next    (link_backlog_write_data_next),
    .mask_next    (32'hFFFF_FFFF),
    .late_next    (1'b0),
    .late_address ('0),
    .read         (c3_b_read),
    .write        (c3_b_write),
    .address      (c3_b_address),
    .data         (c3_b_data),
    .mask         (c3_b_mask)
  );

  // Merge the next-link ports
  hogfish_mem_port #(
    .ADDRESS_BITS (QUEUE_BITS),
    .DATA_BITS    (16),
    .SOURCES      (2)
  ) u_port_l1_a (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    ({1'b0, next_a_read_next}),
    .write_next   ({sweep_write_next, next_a_write_next}),
    .address_next ({sweep_address_next, next_a_address_next}),
    .data_next    ({16'd0, next_a_data_next}),
    .mask_next    ({16'hFFFF, 16'hFFFF}),
    .late_next    (head_read_next),
    .late_address (link_head),
    .read         (l1_a_read),
    .write        (l1_a_write),
    .address      (l1_a_address),
    .data         (l1_a_data),
    .mask         (l1_a_mask)
  );

  hogfish_mem_port #(
    .ADDRESS_BITS (QUEUE_BITS),
    .DATA_BITS    (16),
    .SOURCES      (1)
  ) u_port_l1_b (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    (1'b0),
    .write_next   (next_b_write_next),
    .address_next (next_b_address_next),
    .data_next    (next_b_data_next),
    .mask_next    (16'hFFFF),
    .late_next    (1'b0),
    .late_address ('0),
    .read         (l1_b_read),
    .write        (l1_b_write),
    .address      (l1_b_address),
    .data         (l1_b_data),
    .mask         (l1_b_mask)
  );

  // Merge the previous-link ports
  hogfish_mem_port #(
    .ADDRESS_BITS (QUEUE_BITS),
    .DATA_BITS    (16),
    .SOURCES      (2)
  ) u_port_l2_a (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    ({1'b0, previous_a_read_next}),
    .write_next   ({sweep_write_next, previous_a_write_next}),
    .address_next ({sweep_address_next, previous_a_address_next}),
    .data_next    ({16'd0, previous_a_data_next}),
    .mask_next    ({16'hFFFF, 16'hFFFF}),
    .late_next    (1'b0),
    .late_address ('0),
    .read         (l2_a_read),
    .write        (l2_a_write),
    .address      (l2_a_address),
    .data         (l2_a_data),
    .mask         (l2_a_mask)
  );

  hogfish_mem_port #(
    .ADDRESS_BITS (QUEUE_BITS),
    .DATA_BITS    (16),
    .SOURCES      (1)
  ) u_port_l2_b (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .read_next    (1'b0),
    .write_next   (previous_b_write_next),
    .address_next (previous_b_address_next),
    .data_next    (previous_b_data_next),
    .mask_next    (16'hFFFF),
    .late_next    (1'b0),
    .late_address ('0),
    .read         (l2_b_read),
    .write        (l2_b_write),
    .address      (l2_b_address),
    .data         (l2_b_data),
    .mask         (l2_b_mask)
  );

  // Place the macros
  hogfish_sram_1p #(
    .WORDS (QUEUES),
    .BITS  (64)
  ) u_mem_p (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .a_read       (p_read),
    .a_write      (p_write),
    .a_address    (p_address),
    .a_data       (p_data),
    .a_mask       (p_mask),
    .a_q          (p_q),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail[MEM_P])
  );

  hogfish_sram_2p #(
    .WORDS (QUEUES),
    .BITS  (32)
  ) u_mem_c1 (
    .clk_a        (clk_engine),
    .clk_b        (clk_engine),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .a_read       (c1_a_read),
    .a_write      (c1_a_write),
    .a_address    (c1_a_address),
    .a_data       (c1_a_data),
    .a_mask       (c1_a_mask),
    .a_q          (c1_a_q),
    .b_read       (c1_b_read),
    .b_write      (c1_b_write),
    .b_address    (c1_b_address),
    .b_data       (c1_b_data),
    .b_mask       (c1_b_mask),
    .b_q          (c1_b_q),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail[MEM_C1])
  );

  hogfish_sram_2p #(
    .WORDS (QUEUES),
    .BITS  (32)
  ) u_mem_c2 (
    .clk_a        (clk_engine),
    .clk_b        (clk_engine),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .a_read       (c2_a_read),
    .a_write      (c2_a_write),
    .a_address    (c2_a_address),
    .a_data       (c2_a_data),
    .a_mask       (c2_a_mask),
    .a_q          (c2_a_q),
    .b_read       (c2_b_read),
    .b_write      (c2_b_write),
    .b_address    (c2_b_address),
    .b_data       (c2_b_data),
    .b_mask       (c2_b_mask),
    .b_q          (c2_b_q),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail[MEM_C2])
  );

  hogfish_sram_2p #(
    .WORDS (QUEUES),
    .BITS  (32)
  ) u_mem_c3 (
    .clk_a        (clk_engine),
    .clk_b        (clk_engine),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .a_read       (c3_a_read),
    .a_write      (c3_a_write),
    .a_address    (c3_a_address),
    .a_data       (c3_a_data),
    .a_mask       (c3_a_mask),
    .a_q          (c3_a_q),
    .b_read       (c3_b_read),
    .b_write      (c3_b_write),
    .b_address    (c3_b_address),
    .b_data       (c3_b_data),
    .b_mask       (c3_b_mask),
    .b_q          (c3_b_q),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail[MEM_C3])
  );

  hogfish_sram_2p #(
    .WORDS (QUEUES),
    .BITS  (16)
  ) u_mem_l1 (
    .clk_a        (clk_engine),
    .clk_b        (clk_engine),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .a_read       (l1_a_read),
    .a_write      (l1_a_write),
    .a_address    (l1_a_address),
    .a_data       (l1_a_data),
    .a_mask       (l1_a_mask),
    .a_q          (l1_a_q),
    .b_read       (l1_b_read),
    .b_write      (l1_b_write),
    .b_address    (l1_b_address),
    .b_data       (l1_b_data),
    .b_mask       (l1_b_mask),
    .b_q          (l1_b_q),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail[MEM_L1])
  );

  hogfish_sram_2p #(
    .WORDS (QUEUES),
    .BITS  (16)
  ) u_mem_l2 (
    .clk_a        (clk_engine),
    .clk_b        (clk_engine),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .a_read       (l2_a_read),
    .a_write      (l2_a_write),
    .a_address    (l2_a_address),
    .a_data       (l2_a_data),
    .a_mask       (l2_a_mask),
    .a_q          (l2_a_q),
    .b_read       (l2_b_read),
    .b_write      (l2_b_write),
    .b_address    (l2_b_address),
    .b_data       (l2_b_data),
    .b_mask       (l2_b_mask),
    .b_q          (l2_b_q),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail[MEM_L2])
  );

  hogfish_sram_1p #(
    .WORDS (1 << GROUP_BITS),
    .BITS  (64)
  ) u_mem_d (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .a_read       (d_read),
    .a_write      (d_write),
    .a_address    (d_address),
    .a_data       (d_data),
    .a_mask       (d_mask),
    .a_q          (d_q),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail[MEM_D])
  );

  hogfish_sram_2p #(
    .WORDS (256),
    .BITS  (16)
  ) u_mem_mv (
    .clk_a        (clk_engine),
    .clk_b        (clk_engine),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .a_read       (1'b0),
    .a_write      (moves_write),
    .a_address    (moves_write_address),
    .a_data       (moves_write_data),
    .a_mask       (16'hFFFF),
    .a_q          (moves_write_q),
    .b_read       (moves_read),
    .b_write      (1'b0),
    .b_address    (moves_read_address),
    .b_data       (16'd0),
    .b_mask       (16'd0),
    .b_q          (moves_read_data),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail[MEM_MV])
  );

  // Request the gated clocks
  // Only always-branch flops (intake, configuration hold, sweep request) wake the engine.
  // The gated flops only keep it running while they hold work. The request also stays up in
  // cycle 1 of every slot, and the two edges that this adds bring the slot counter to cycle 0,
  // so the engine always stops there and a wake-up takes the same time whatever ran last.
  assign macro_busy = p_read | p_write | d_read | d_write | c1_a_read | c1_a_write | c1_b_read | c1_b_write |
                      c2_a_read | c2_a_write | c2_b_read | c2_b_write | c3_a_read | c3_a_write | c3_b_write |
                      l1_a_read | l1_a_write | l1_b_read | l1_b_write | l2_a_read | l2_a_write | l2_b_write;
  assign engine_enable = init_pending | intake_pending | config_pending | any_active | server_busy | credit_busy |
                         link_busy | ring_busy | mover_busy | config_busy | output_pending | macro_busy | phase[1];
  assign wheel_enable = any_active;

  // Collect the spare bits of the macro words
  assign read_unused = {moves_write_q, c3_b_q, l2_b_q, l1_b_q, moves_read_data[15], p_q[63:P_BURST_LSB+BURST_BITS],
                        d_q[63:D_PERIOD_LSB+PERIOD_BITS], d_q[D_PERIOD_LSB-1:0], l1_a_q[15:L1_LINKED+1],
                        l2_a_q[15:QUEUE_BITS]};

endmodule

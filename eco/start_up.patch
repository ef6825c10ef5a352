ECO 1.1: defined start-up of the profile's group and a moves-pending status bit

--- a/rtl/hogfish_config.sv
+++ b/rtl/hogfish_config.sv
@@ -46,6 +46,7 @@
   input  logic move_room,
   input  logic underflow,
   input  logic init_done,
+  input  logic moves_pending,
   output logic busy
 );
 
@@ -157,6 +158,7 @@
       immediate_data[STATUS_INIT_DONE] = init_done;
       immediate_data[STATUS_UNDERFLOW] = underflow_sticky;
       immediate_data[STATUS_CONFIG_ERROR] = config_error_sticky;
+      immediate_data[STATUS_MOVES_PENDING] = moves_pending;
     end else if (is_version) begin
       immediate_data = VERSION;
     end
--- a/rtl/hogfish_engine.sv
+++ b/rtl/hogfish_engine.sv
@@ -197,6 +197,8 @@
   logic config_backlog_read_next;
   logic [QUEUE_BITS-1:0] config_backlog_address_next;
   logic config_busy;
+  logic move_pending;
+  logic moves_pending;
 
   // Macro pins and read registers
   logic p_read;
@@ -532,6 +534,7 @@
     .previous_b_write_next   (previous_b_write_next),
     .previous_b_address_next (previous_b_address_next),
     .previous_b_data_next    (previous_b_data_next),
+    .move_pending            (move_pending),
     .busy                    (ring_busy)
   );
 
@@ -599,9 +602,13 @@
     .move_room               (move_room),
     .underflow               (underflow),
     .init_done               (init_done),
+    .moves_pending           (moves_pending),
     .busy                    (config_busy)
   );
 
+  // Report moves still to run
+  assign moves_pending = mover_busy | move_pending;
+
   // Merge the profile port
   hogfish_mem_port #(
     .ADDRESS_BITS (QUEUE_BITS),
--- a/rtl/hogfish_pkg.sv
+++ b/rtl/hogfish_pkg.sv
@@ -60,6 +60,7 @@
   localparam int STATUS_INIT_DONE = 0;
   localparam int STATUS_UNDERFLOW = 1;
   localparam int STATUS_CONFIG_ERROR = 2;
+  localparam int STATUS_MOVES_PENDING = 3;
 
   // Ring frame header
   localparam logic [1:0] RING_OP_NONE = 2'b00;
--- a/rtl/hogfish_ring_ops.sv
+++ b/rtl/hogfish_ring_ops.sv
@@ -61,6 +61,7 @@
   output logic previous_b_write_next,
   output logic [QUEUE_BITS-1:0] previous_b_address_next,
   output logic [15:0] previous_b_data_next,
+  output logic move_pending,
   output logic busy
 );
 
@@ -109,6 +110,7 @@
   logic [QUEUE_BITS-1:0] commit_tail;
   logic commit_active;
   logic commit_pending;
+  logic commit_same;
 
   // Forwarding selects of the link words
   logic forward_next_a;
@@ -140,6 +142,8 @@
   logic move_in_flight;
   logic move_of_head;
   logic head_blocked;
+  logic [DEPTH-1:0] waiting_move;
+  logic [POINTER_BITS-1:0] waiting_offset [DEPTH];
   logic issue_relink;
   logic issue_pop;
   logic land;
@@ -147,7 +151,6 @@
   logic [QUEUE_BITS-1:0] land_queue;
   logic [GROUP_BITS-1:0] land_group;
   logic [GROUP_BITS-1:0] land_target;
-  logic relink_from_fetch;
   logic link_read;
 
   logic [L1_LINKED:0] work_word;
@@ -197,12 +200,13 @@
 
   // Keep moves apart
   // Only one move is in flight at a time, and a later operation on its queue waits until the
-  // profile holds the new group.
+  // profile holds the new group. The second half writes the group when it is issued, so an
+  // operation issued after it reads the new group and follows it like any other link.
   always_comb begin
     move_in_flight = relink_valid;
     move_of_head = relink_valid & (relink_queue == waiting_queue[waiting_head]);
     for (int stage = 0; stage < 3; stage++) begin
-      if (fetch_valid[stage] & ((fetch_kind[stage] == KIND_MOVE) | (fetch_kind[stage] == KIND_RELINK))) begin
+      if (fetch_valid[stage] & (fetch_kind[stage] == KIND_MOVE)) begin
         move_in_flight = 1'b1;
         move_of_head = move_of_head | (fetch_queue[stage] == waiting_queue[waiting_head]);
       end
@@ -275,7 +279,6 @@
     land_queue = fetch_queue[2];
     land_group = profile_group;
     land_target = fetch_target[2];
-    relink_from_fetch = 1'b0;
     if (fetch_valid[2]) begin
       case (fetch_kind[2])
         KIND_LINK,
@@ -283,13 +286,7 @@
           land = int'(profile_group) < GROUPS;
         end
         KIND_MOVE: begin
-          if (profile_group != fetch_target[2]) begin
-            if (int'(profile_group) < GROUPS) begin
-              land = 1'b1;
-            end else begin
-              relink_from_fetch = 1'b1;
-            end
-          end
+          land = 1'b1;
         end
         default: begin
           land = fetch_linked[2];
@@ -339,6 +336,7 @@
     commit_tail <= ring_view_tail;
     commit_active <= ring_view_active;
     commit_pending <= serve_valid & (serve_group == view_group);
+    commit_same <= (view_kind == KIND_MOVE) & (view_group == view_target);
     forward_next_a <= write_next_a & (write_next_a_address == view_queue);
     forward_next_b <= write_next_b & (write_next_b_address == view_queue);
     forward_previous_a <= write_previous_a & (write_previous_a_address == view_queue);
@@ -388,7 +386,11 @@
   assign work_linked = work_word[L1_LINKED];
   assign work_next = work_word[QUEUE_BITS-1:0];
   assign work_link = commit_valid & (commit_kind == KIND_LINK) & ~work_linked;
-  assign work_unlink = commit_valid & (commit_kind != KIND_LINK) & work_linked;
+
+  // A move compares the groups only for a linked queue, because the profile's group is
+  // undefined after power-up and after MBIST and the sweep leaves every queue unlinked. The
+  // compare is registered at the view, off the path to the head and tail enables.
+  assign work_unlink = commit_valid & (commit_kind != KIND_LINK) & work_linked & ~commit_same;
   assign work_empty = ~commit_active;
   assign work_single = work_next == commit_queue;
   assign work_is_head = commit_queue == commit_head;
@@ -473,9 +475,7 @@
   always_ff @(posedge clk_engine or negedge rst_n) begin
     if (!rst_n) begin
       relink_valid <= 1'b0;
-    end else if (commit_valid & (commit_kind == KIND_MOVE)) begin
-      relink_valid <= 1'b1;
-    end else if (relink_from_fetch) begin
+    end else if (commit_valid & (commit_kind == KIND_MOVE) & ~(work_linked & commit_same)) begin
       relink_valid <= 1'b1;
     end else if (issue_relink) begin
       relink_valid <= 1'b0;
@@ -487,13 +487,20 @@
       relink_queue <= commit_queue;
       relink_group <= commit_target;
       relink_linked <= work_linked;
-    end else if (relink_from_fetch) begin
-      relink_queue <= fetch_queue[2];
-      relink_group <= fetch_target[2];
-      relink_linked <= 1'b0;
     end
   end
 
+  // Report a move that is waiting or in flight
+  // The second half counts until it is issued, since it writes the group then.
+  always_comb begin
+    for (int entry = 0; entry < DEPTH; entry++) begin
+      waiting_offset[entry] = POINTER_BITS'(entry) - waiting_head;
+      waiting_move[entry] = ((POINTER_BITS + 1)'(waiting_offset[entry]) < waiting_count) & (waiting_kind[entry] == KIND_MOVE);
+    end
+  end
+
+  assign move_pending = move_in_flight | (|waiting_move);
+
   assign busy = (waiting_count != '0) | ~idle | write_next_a | write_next_b | write_previous_a | write_previous_b;
 
 endmodule

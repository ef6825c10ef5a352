ECO 1.1: defined start-up of the profile's group

--- a/rtl/hogfish_ring_ops.sv
+++ b/rtl/hogfish_ring_ops.sv
@@ -109,6 +109,7 @@
   logic [QUEUE_BITS-1:0] commit_tail;
   logic commit_active;
   logic commit_pending;
+  logic commit_same;
 
   // Forwarding selects of the link words
   logic forward_next_a;
@@ -147,7 +148,6 @@
   logic [QUEUE_BITS-1:0] land_queue;
   logic [GROUP_BITS-1:0] land_group;
   logic [GROUP_BITS-1:0] land_target;
-  logic relink_from_fetch;
   logic link_read;
 
   logic [L1_LINKED:0] work_word;
@@ -197,12 +197,13 @@
 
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
@@ -275,7 +276,6 @@
     land_queue = fetch_queue[2];
     land_group = profile_group;
     land_target = fetch_target[2];
-    relink_from_fetch = 1'b0;
     if (fetch_valid[2]) begin
       case (fetch_kind[2])
         KIND_LINK,
@@ -283,13 +283,7 @@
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
@@ -339,6 +333,7 @@
     commit_tail <= ring_view_tail;
     commit_active <= ring_view_active;
     commit_pending <= serve_valid & (serve_group == view_group);
+    commit_same <= (view_kind == KIND_MOVE) & (view_group == view_target);
     forward_next_a <= write_next_a & (write_next_a_address == view_queue);
     forward_next_b <= write_next_b & (write_next_b_address == view_queue);
     forward_previous_a <= write_previous_a & (write_previous_a_address == view_queue);
@@ -388,7 +383,11 @@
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
@@ -473,9 +472,7 @@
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
@@ -487,10 +484,6 @@
       relink_queue <= commit_queue;
       relink_group <= commit_target;
       relink_linked <= work_linked;
-    end else if (relink_from_fetch) begin
-      relink_queue <= fetch_queue[2];
-      relink_group <= fetch_target[2];
-      relink_linked <= 1'b0;
     end
   end
 

ECO 1.1: testbench for unknown and random start states

--- a/tb/hogfish_binds.sv
+++ b/tb/hogfish_binds.sv
@@ -144,3 +144,206 @@
 bind SRAM_1P_behavioral_bm_bist hogfish_port_probe #(.PORT(0)) u_probe_a (
   .clock(CLK_MUX), .enable(MEN_MUX), .write(WEN_MUX), .read(REN_MUX));
 bind SRAM_1P_behavioral_bm_bist hogfish_fault_1p u_fault (.clock(CLK_MUX));
+
+// Count the words of a macro that start at 0, unknown or equal to word 0.
+// The clocks start at 1.3 ns, so nothing has been written at 0.5 ns.
+module hogfish_start_2p;
+
+  int zero;
+  int unknown;
+  int alike;
+
+  initial begin
+    #(0.5ns);
+    zero = 0;
+    unknown = 0;
+    alike = 0;
+    foreach (SRAM_2P_behavioral_bm_bist.mem_arr[address]) begin
+      if ($isunknown(SRAM_2P_behavioral_bm_bist.mem_arr[address])) begin
+        unknown++;
+      end else if (SRAM_2P_behavioral_bm_bist.mem_arr[address] == '0) begin
+        zero++;
+      end
+      if (SRAM_2P_behavioral_bm_bist.mem_arr[address] === SRAM_2P_behavioral_bm_bist.mem_arr[0]) begin
+        alike++;
+      end
+    end
+    $display("Start state: %s, %0d words, %0d zero, %0d unknown, %0d equal to word 0",
+             hogfish_probe::macro_label(hogfish_probe::macro_index($sformatf("%m"))),
+             $size(SRAM_2P_behavioral_bm_bist.mem_arr), zero, unknown, alike);
+  end
+
+endmodule
+
+module hogfish_start_1p;
+
+  localparam int GROUP_LSB = hogfish_pkg::P_GROUP_LSB;
+  localparam int GROUP_BITS = hogfish_pkg::GROUP_BITS;
+
+  int zero;
+  int unknown;
+  int alike;
+
+  initial begin
+    #(0.5ns);
+    zero = 0;
+    unknown = 0;
+    alike = 0;
+    foreach (SRAM_1P_behavioral_bm_bist.memory[address]) begin
+      if ($isunknown(SRAM_1P_behavioral_bm_bist.memory[address])) begin
+        unknown++;
+      end else if (SRAM_1P_behavioral_bm_bist.memory[address] == '0) begin
+        zero++;
+      end
+      if (SRAM_1P_behavioral_bm_bist.memory[address] === SRAM_1P_behavioral_bm_bist.memory[0]) begin
+        alike++;
+      end
+    end
+    $display("Start state: %s, %0d words, %0d zero, %0d unknown, %0d equal to word 0",
+             hogfish_probe::macro_label(hogfish_probe::macro_index($sformatf("%m"))),
+             $size(SRAM_1P_behavioral_bm_bist.memory), zero, unknown, alike);
+
+    // Keep the start group of every queue
+    if (hogfish_probe::macro_label(hogfish_probe::macro_index($sformatf("%m"))) == "p") begin
+      for (int queue_id = 0; queue_id < hogfish_pkg::QUEUES; queue_id++) begin
+        hogfish_probe::start_group[queue_id] = SRAM_1P_behavioral_bm_bist.memory[queue_id][GROUP_LSB +: GROUP_BITS];
+      end
+    end
+  end
+
+endmodule
+
+// Follow the group bits of the profile macro. Every write that reaches them,
+// through the BIST port as well, ends the start value, and a BIST write also
+// ends the group of the last move.
+module hogfish_group_probe (
+  input logic clock
+);
+
+  localparam int GROUP_LSB = hogfish_pkg::P_GROUP_LSB;
+  localparam int GROUP_BITS = hogfish_pkg::GROUP_BITS;
+
+  bit profile;
+  int address;
+  int holding;
+  int wrong;
+  string first_wrong;
+
+  initial begin
+    profile = hogfish_probe::macro_label(hogfish_probe::macro_index($sformatf("%m"))) == "p";
+  end
+
+  always @(posedge clock) begin
+    if (profile && SRAM_1P_behavioral_bm_bist.MEN_MUX === 1'b1 && SRAM_1P_behavioral_bm_bist.WEN_MUX === 1'b1 &&
+        !$isunknown(SRAM_1P_behavioral_bm_bist.ADDR_MUX) &&
+        SRAM_1P_behavioral_bm_bist.BM_MUX[GROUP_LSB +: GROUP_BITS] !== '0) begin
+      address = int'(SRAM_1P_behavioral_bm_bist.ADDR_MUX);
+      if (address < hogfish_pkg::QUEUES) begin
+        hogfish_probe::group_written[address] = 1;
+        hogfish_probe::move_pending[address] = 0;
+        if (SRAM_1P_behavioral_bm_bist.A_BIST_EN === 1'b1) begin
+          hogfish_probe::move_seen[address] = 0;
+        end
+      end
+    end
+  end
+
+  // Every queue moved since the last BIST write must hold the group of its last move
+  final begin
+    if (profile) begin
+      holding = 0;
+      wrong = 0;
+      for (int queue_id = 0; queue_id < hogfish_pkg::QUEUES; queue_id++) begin
+        if (hogfish_probe::move_seen[queue_id]) begin
+          if (SRAM_1P_behavioral_bm_bist.memory[queue_id][GROUP_LSB +: GROUP_BITS] ===
+              hogfish_probe::move_group[queue_id]) begin
+            holding++;
+          end else begin
+            wrong++;
+            if (wrong == 1) begin
+              first_wrong = $sformatf(", the first queue %0d with %b for %0d", queue_id,
+                                      SRAM_1P_behavioral_bm_bist.memory[queue_id][GROUP_LSB +: GROUP_BITS],
+                                      hogfish_probe::move_group[queue_id]);
+            end
+          end
+        end
+      end
+      $display("Start groups: %0d first moves, start group equal %0d, different %0d, unknown %0d",
+               hogfish_probe::start_equal + hogfish_probe::start_different + hogfish_probe::start_unknown,
+               hogfish_probe::start_equal, hogfish_probe::start_different, hogfish_probe::start_unknown);
+      $display("Start groups: %0d profiles hold the group of their last move, %0d do not%s", holding, wrong,
+               first_wrong);
+    end
+  end
+
+endmodule
+
+// Compare each queue's first move, as the moves FIFO takes it, with the
+// group that its profile word held from the start. The macro pins hold their
+// start state until the first core reset, so writes before it are no moves.
+module hogfish_move_probe (
+  input logic clock
+);
+
+  localparam int QUEUE_LSB = hogfish_pkg::MV_QUEUE_LSB;
+  localparam int GROUP_LSB = hogfish_pkg::MV_GROUP_LSB;
+  localparam int QUEUE_BITS = hogfish_pkg::QUEUE_BITS;
+  localparam int GROUP_BITS = hogfish_pkg::GROUP_BITS;
+
+  bit moves;
+  int queue_id;
+  logic [GROUP_BITS-1:0] group;
+
+  initial begin
+    moves = hogfish_probe::macro_label(hogfish_probe::macro_index($sformatf("%m"))) == "mv";
+  end
+
+  always @(posedge clock) begin
+    if (moves && !hogfish_probe::core_in_reset && SRAM_2P_behavioral_bm_bist.A_BIST_EN !== 1'b1 &&
+        SRAM_2P_behavioral_bm_bist.A_MEN_MUX === 1'b1 && SRAM_2P_behavioral_bm_bist.A_WEN_MUX === 1'b1) begin
+      queue_id = int'(SRAM_2P_behavioral_bm_bist.A_DIN_MUX[QUEUE_LSB +: QUEUE_BITS]);
+      group = SRAM_2P_behavioral_bm_bist.A_DIN_MUX[GROUP_LSB +: GROUP_BITS];
+      if (!hogfish_probe::group_written[queue_id] && !hogfish_probe::first_move_seen[queue_id]) begin
+        hogfish_probe::first_move_seen[queue_id] = 1;
+        if ($isunknown(hogfish_probe::start_group[queue_id])) begin
+          hogfish_probe::start_unknown++;
+        end else if (hogfish_probe::start_group[queue_id] === group) begin
+          hogfish_probe::start_equal++;
+        end else begin
+          hogfish_probe::start_different++;
+        end
+      end
+      hogfish_probe::move_seen[queue_id] = 1;
+      hogfish_probe::move_pending[queue_id] = 1;
+      hogfish_probe::move_group[queue_id] = group;
+    end
+  end
+
+endmodule
+
+// A core reset drops the moves that have not written their group, and those
+// queues keep the group they had
+module hogfish_reset_probe (
+  input logic rst_n
+);
+
+  always @(rst_n) begin
+    hogfish_probe::core_in_reset = rst_n !== 1'b1;
+  end
+
+  always @(negedge rst_n) begin
+    for (int queue_id = 0; queue_id < hogfish_pkg::QUEUES; queue_id++) begin
+      if (hogfish_probe::move_pending[queue_id]) begin
+        hogfish_probe::move_pending[queue_id] = 0;
+        hogfish_probe::move_seen[queue_id] = 0;
+      end
+    end
+  end
+
+endmodule
+
+bind SRAM_2P_behavioral_bm_bist hogfish_start_2p u_start ();
+bind SRAM_1P_behavioral_bm_bist hogfish_start_1p u_start ();
+bind SRAM_1P_behavioral_bm_bist hogfish_group_probe u_group (.clock(CLK_MUX));
+bind SRAM_2P_behavioral_bm_bist hogfish_move_probe u_move (.clock(A_CLK_MUX));
+bind hogfish_tb hogfish_reset_probe u_reset_probe (.rst_n(rst_n));
--- a/tb/hogfish_model.sv
+++ b/tb/hogfish_model.sv
@@ -113,6 +113,14 @@
     bit underflow;
     bit config_error;
 
+    // SHAPE writes whose group has not yet been read back. Until then a
+    // read may show the group before the write, or that of an earlier
+    // write not yet read back, or any value after the first write since
+    // power-up or MBIST.
+    bit shape_unread [QUEUES];
+    bit start_group_unknown [QUEUES];
+    longint unsigned earlier_groups [QUEUES];
+
     // Queue state by transferred notifications and IDs. The grant
     // outstanding bit follows the credit rules; an answer is pending from an
     // ID until the dequeue for it is transferred.
@@ -156,6 +164,9 @@
         group[q] = 0;
         old_group[q] = 0;
         group_settled_at[q] = 0;
+        shape_unread[q] = 0;
+        start_group_unknown[q] = 0;
+        earlier_groups[q] = 0;
         floor_check[q] = 0;
       end
       for (int g = 0; g < group_count; g++) begin
@@ -202,6 +213,7 @@
     function void forget_tables();
       for (int q = 0; q < QUEUES; q++) begin
         profile_known[q] = 0;
+        shape_unread[q] = 0;
       end
       for (int g = 0; g < groups; g++) begin
         period_known[g] = 0;
@@ -388,6 +400,14 @@
         end else if (int'(data[21:16]) >= groups) begin
           config_error = 1;
         end else begin
+          if (!shape_unread[index]) begin
+            start_group_unknown[index] = !profile_known[index];
+            earlier_groups[index] = 0;
+          end
+          if (profile_known[index]) begin
+            earlier_groups[index] |= 64'd1 << group[index];
+          end
+          shape_unread[index] = 1;
           old_group[index] = profile_known[index] ? group[index] : int'(data[21:16]);
           rate[index] = longint'(staged_rate);
           burst[index] = longint'(data[BURST_BITS-1:0]);
@@ -414,6 +434,45 @@
       end
     endfunction
 
+    // Profiles and periods not written since power-up or MBIST read undefined values
+    function bit read_defined(logic [15:0] address);
+      int index;
+      bit defined;
+      defined = 1;
+      if (address < REG_PERIOD_BASE) begin
+        index = int'(address) >> 1;
+        defined = profile_known[index];
+      end else if (address < REG_PERIOD_BASE + 16'(groups)) begin
+        index = int'(address) - int'(REG_PERIOD_BASE);
+        defined = period_known[index];
+      end
+      return defined;
+    endfunction
+
+    // Check a read of SHAPE(q) while its write is not yet read back. The
+    // rate and burst are set by the write itself, and the group once the
+    // move has run.
+    function string check_readback(int queue_id, logic [31:0] data, longint now, output bit written);
+      logic [5:0] seen;
+      written = 0;
+      if (data[31:22] !== '0 || data[15:0] !== 16'(burst[queue_id])) begin
+        return $sformatf("SHAPE(%0d) read %h during its read-back, burst %0d written", queue_id, data,
+                         burst[queue_id]);
+      end
+      seen = data[21:16];
+      if (seen === 6'(group[queue_id])) begin
+        written = 1;
+        shape_unread[queue_id] = 0;
+        group_settled_at[queue_id] = now;
+        return "";
+      end
+      if (start_group_unknown[queue_id] || (!$isunknown(seen) && earlier_groups[queue_id][seen])) begin
+        return "";
+      end
+      return $sformatf("SHAPE(%0d) read group %0d during its read-back, neither the written %0d nor an earlier one",
+                       queue_id, seen, group[queue_id]);
+    endfunction
+
     // Compare a register read with the model. Settled means every
     // transferred notification has been processed.
     function string check_read(logic [15:0] address, logic [31:0] data, longint now, bit settled);
--- a/tb/hogfish_probes.sv
+++ b/tb/hogfish_probes.sv
@@ -26,6 +26,20 @@
   int clashes;
   string first_clash;
 
+  // Profile groups from power-up: the start value of each queue's group, whether
+  // a write has replaced it, and the target of the queue's last move and
+  // whether that move has yet to write the group
+  logic [hogfish_pkg::GROUP_BITS-1:0] start_group [hogfish_pkg::QUEUES];
+  bit group_written [hogfish_pkg::QUEUES];
+  bit first_move_seen [hogfish_pkg::QUEUES];
+  bit move_seen [hogfish_pkg::QUEUES];
+  bit move_pending [hogfish_pkg::QUEUES];
+  logic [hogfish_pkg::GROUP_BITS-1:0] move_group [hogfish_pkg::QUEUES];
+  int start_equal;
+  int start_different;
+  int start_unknown;
+  bit core_in_reset = 1;
+
   // Planted faults, one read data bit of one port of a macro
   bit fault_armed [MACRO_COUNT][2];
   int fault_bit [MACRO_COUNT][2];
--- a/tb/hogfish_ring_master.sv
+++ b/tb/hogfish_ring_master.sv
@@ -22,11 +22,14 @@
     logic [15:0] header;
     bit core_down;
     bit fetch_too_early;
+    bit undefined;
   } ring_word_t;
 
   int errors;
   int frames;
   int busy_frames;
+  int undefined_words;
+  bit undefined_read;
   bit running;
   bit reset_seen;
   bit scan_active;
@@ -102,6 +105,7 @@
     word.header = frame_header;
     word.core_down = core_down;
     word.fetch_too_early = 0;
+    word.undefined = 0;
     if (running && transmit.size() != 0) begin
       word = transmit.pop_front();
       if (word.valid) begin
@@ -130,8 +134,12 @@
     logic [15:0] seen;
     seen = ring_out_data;
     if ($isunknown(seen)) begin
-      fail($sformatf("ring_out_data unknown for word %0d", word.position));
-      return;
+      if (!(word.undefined && word.position >= 2 && for_node(word.header) && header_op(word.header) == RING_OP_FETCH &&
+            !returned_busy)) begin
+        fail($sformatf("ring_out_data unknown for word %0d", word.position));
+        return;
+      end
+      undefined_words++;
     end
     if (word.position == 0) begin
       expected = word.data;
@@ -180,6 +188,7 @@
     JOB_WORDS,
     JOB_WRITE,
     JOB_READ,
+    JOB_READ_UNDEFINED,
     JOB_READ_FETCH,
     JOB_RESET
   } job_kind_t;
@@ -248,7 +257,8 @@
         outcome.words = {words[3], words[2], words[1], words[0]};
       end
       JOB_WRITE: write_frames(job.address, job.data);
-      JOB_READ: read_frames(job.address, outcome.data);
+      JOB_READ: read_frames(job.address, 0, outcome.data);
+      JOB_READ_UNDEFINED: read_frames(job.address, 1, outcome.data);
       JOB_READ_FETCH: read_fetch_frames(job.address, outcome.read_busy, outcome.fetch_busy);
       default: reset_node(job.gap);
     endcase
@@ -286,6 +296,14 @@
     data = outcome.data;
   endtask
 
+  // Read a register whose value the specification leaves undefined. Its
+  // fetch may return unknown data words, and every other word is checked.
+  task automatic read_undefined(input logic [15:0] address, output logic [31:0] data);
+    outcome_t outcome;
+    perform('{JOB_READ_UNDEFINED, 16'h0, address, 32'h0, 0}, outcome);
+    data = outcome.data;
+  endtask
+
   // Send a read and a fetch with no cycle between them
   task automatic read_then_fetch(input logic [15:0] address, output bit read_busy, output bit fetch_busy);
     outcome_t outcome;
@@ -327,6 +345,7 @@
       word.header = header;
       word.core_down = 0;
       word.fetch_too_early = 0;
+      word.undefined = undefined_read;
       case (i)
         0: word.data = header;
         1: word.data = address;
@@ -380,7 +399,7 @@
   endtask
 
   // Read a register with a read frame and fetch frames
-  task automatic read_frames(input logic [15:0] address, output logic [31:0] data);
+  task automatic read_frames(input logic [15:0] address, input bit undefined, output logic [31:0] data);
     logic [15:0] header;
     logic [31:0] back;
     int attempt;
@@ -395,13 +414,16 @@
       fail($sformatf("read of %h never accepted", address));
       return;
     end
+    undefined_read = undefined;
     for (attempt = 0; attempt < 4000; attempt++) begin
       frame(RING_OP_FETCH, 0, 16'h0, 32'h0, 0, header, back);
       if (!header[RING_BUSY]) begin
+        undefined_read = 0;
         data = back;
         return;
       end
     end
+    undefined_read = 0;
     fail($sformatf("fetch for %h never answered", address));
   endtask
 
@@ -420,6 +442,7 @@
         word.header = header;
         word.core_down = 0;
         word.fetch_too_early = 0;
+        word.undefined = 0;
         word.data = i == 0 ? header : (i == 1 ? address : 16'h0);
         transmit.push_back(word);
       end
@@ -448,6 +471,7 @@
         word.header = 0;
         word.core_down = 0;
         word.fetch_too_early = 0;
+        word.undefined = 0;
         transmit.push_back(word);
       end
       while (transmit.size() != 0) begin
@@ -478,6 +502,8 @@
     errors = 0;
     frames = 0;
     busy_frames = 0;
+    undefined_words = 0;
+    undefined_read = 0;
     running = 0;
     reset_seen = 0;
     scan_active = 0;
--- a/tb/hogfish_tb.sv
+++ b/tb/hogfish_tb.sv
@@ -132,6 +132,7 @@
   longint watchdog_cycles;
   int errors;
   int max_errors;
+  bit scan_chains;
   logic [31:0] last_read;
   engine_model model;
 
@@ -165,6 +166,19 @@
   bit late_sweep_reported;
   logic rst_previous;
 
+  // Outputs are left unchecked while scan mode is current, from the update
+  // of SCAN_MODE to the grace after leaving it. The chains, and the capture
+  // cycles after them, drive the output flops from registers without reset.
+  realtime scan_asked_at;
+  longint scan_checks_from;
+  longint scan_window_start;
+  longint scan_unknown_cycles;
+  bit scan_shifting;
+
+  function automatic bit scan_unchecked();
+    return scan_asked_at >= 0.0 && tap.update_ir_time > scan_asked_at && cycle < scan_checks_from;
+  endfunction
+
   // Traffic on the two clk interfaces
   typedef struct {
     bit is_dequeue;
@@ -672,13 +686,20 @@
       rst_previous = rst_n;
       grace = hold_active && cycle < hold_grace_until;
 
-      // Check for unknown outputs once the reset has acted
-      if (core_reset_seen && (rst_n || rst_low_cycles > 1)) begin
+      // Check for unknown outputs once the reset has acted, outside scan mode
+      if (scan_unchecked()) begin
+        if (scan_window_start < 0) begin
+          scan_window_start = cycle;
+        end
+        if ($isunknown(notify_ready) || $isunknown(eligible_valid)) begin
+          scan_unknown_cycles++;
+        end
+      end else if (core_reset_seen && (rst_n || rst_low_cycles > 1)) begin
         if ($isunknown(notify_ready) || $isunknown(eligible_valid)) begin
           fail($sformatf("unknown output: notify_ready %b eligible_valid %b", notify_ready, eligible_valid));
         end else if (eligible_valid && $isunknown(eligible_queue)) begin
           fail("eligible_queue unknown while eligible_valid is high");
-        end else if (!scan_en && $isunknown(scan_out)) begin
+        end else if (!scan_en && !scan_chains && $isunknown(scan_out)) begin
           fail("scan_out unknown");
         end
       end
@@ -990,6 +1011,10 @@
     wait_running(700);
     check_ready_high = 1;
 
+    // Read STATUS bit 0 before the first write, as the start-up order asks.
+    // Frames come back busy until the sweep ends, so the read returns with it set.
+    read_check(REG_STATUS);
+
     // Macro pins hold their start state until the first core reset
     hogfish_probe::clashes = 0;
   endtask
@@ -1002,7 +1027,16 @@
 
   task automatic read_register(input logic [15:0] address, output logic [31:0] data);
     string problem;
-    ring.read_register(address, data);
+    int reads;
+    if (address < REG_PERIOD_BASE && address[0] && model.shape_unread[int'(address) >> 1]) begin
+      read_back_shape(int'(address) >> 1, data, reads);
+      return;
+    end
+    if (model.read_defined(address)) begin
+      ring.read_register(address, data);
+    end else begin
+      ring.read_undefined(address, data);
+    end
     problem = model.check_read(address, data, cycle, settled());
     if (problem != "") begin
       fail(problem);
@@ -1022,6 +1056,60 @@
     end
   endtask
 
+  // Read SHAPE(q) until its group field holds the written group, as the
+  // start-up order asks before the first notification of the queue
+  int readback_earlier;
+
+  task automatic read_back_shape(input int queue_id, output logic [31:0] data, output int reads);
+    longint start;
+    bit written;
+    string problem;
+    start = cycle;
+    reads = 0;
+    written = 0;
+    problem = "";
+    do begin
+      ring.read_undefined(shape_address(queue_id), data);
+      reads++;
+      problem = model.check_readback(queue_id, data, cycle, written);
+      if (!written && problem == "") begin
+        readback_earlier++;
+      end
+    end while (!written && problem == "" && cycle - start < MOVE_BOUND);
+    if (problem != "") begin
+      fail(problem);
+    end else if (!written) begin
+      fail($sformatf("SHAPE(%0d) read %h %0d cycles into its read-back, group %0d written", queue_id, data,
+                     cycle - start, model.group[queue_id]));
+    end
+
+    // Check later reads against the written group alone
+    model.shape_unread[queue_id] = 0;
+  endtask
+
+  // Read back every SHAPE write not yet read back
+  task automatic read_back_shapes(input string what);
+    longint start;
+    int queues;
+    int reads;
+    int total;
+    int earlier;
+    logic [31:0] data;
+    start = cycle;
+    queues = 0;
+    total = 0;
+    earlier = readback_earlier;
+    for (int q = 0; q < QUEUES; q++) begin
+      if (model.shape_unread[q]) begin
+        read_back_shape(q, data, reads);
+        queues++;
+        total += reads;
+      end
+    end
+    note($sformatf("SHAPE of %0d queue%s read back in %0d cycles after %s, %0d reads, %0d with an earlier group",
+                   queues, queues == 1 ? "" : "s", cycle - start, what, total, readback_earlier - earlier));
+  endtask
+
   task automatic set_period(input int group, input int period);
     write_register(period_address(group), 32'(period));
   endtask
@@ -1124,6 +1212,7 @@
     // decision grants.
     configure_queues(0, QUEUES, 1, longint'(ONE_BYTE_PER_CYCLE), 4096, 0, GROUPS);
     confirm_writes();
+    read_back_shapes("the start-up writes");
     check_status();
 
     // Fill every queue, then let the rounds settle
@@ -1201,6 +1290,7 @@
       set_period(g, 100 + g);
     end
     configure_queues(0, 8, 1, longint'(ONE_BYTE_PER_CYCLE), 2048, 0, 4);
+    read_back_shapes("the start-up writes");
     ready_mode = 0;
     answer_min = 1;
     answer_max = 4;
@@ -1264,6 +1354,7 @@
       write_register(shape_address(random_queues[i]), {10'b0, 6'(group), 16'(burst)});
     end
     confirm_writes();
+    read_back_shapes("the start-up writes");
     ready_mode = 1;
     ready_percent = 70;
     notify_percent = 60;
@@ -1338,6 +1429,138 @@
     model.write_register(shape_address(queue_id), {10'b0, 6'(group), 16'(model.burst[queue_id])}, cycle + 32);
   endtask
 
+  // S2: the move of a linked queue, followed in the ordered queue by the
+  // unlink of the same queue and by links of other queues. Queue 210 is the
+  // only member of group 32, or shares it with queue 211, which group 32
+  // serves every 400 cycles. The answer to the ID of queue 210 is held, so
+  // that the queue stays linked, and just served it is the tail of the ring.
+  // After the next ID of queue 211 it is the head. The dequeue that empties
+  // it and enqueues to queue 212 (group 34) and 213 (group 32) are sent 0 to
+  // 23 cycles after the SHAPE frame returns.
+  //
+  // The link of queue 212 can wait behind the move for four slots at most:
+  // the two that the unlink of queue 210 waits for the second half, the
+  // second half and the unlink. A second half that still blocks the unlink
+  // through its fetch stages costs a fifth.
+  localparam int FOLLOW_OFFSETS = 24;
+  localparam longint FOLLOW_WAIT = 12;
+
+  // Send the dequeue that empties queue 210 and links of queues 212 and 213,
+  // then time the ID of queue 212 from its enqueue
+  task automatic unlink_and_links(output longint latency);
+    answer_held[210] = 0;
+    release_answer(210);
+    enqueue(212, 64);
+    enqueue(213, 64);
+    wait_queues_empty(212, 2, 2000);
+    latency = model.grant_time[212][$] - enqueued_at[212];
+  endtask
+
+  task automatic moves_with_followers();
+    int moved;
+    int partner;
+    int home;
+    int away;
+    string place;
+    longint latency;
+    longint alone_low;
+    longint alone_high;
+    longint worst;
+    longint behind;
+    logic [31:0] data;
+    moved = 210;
+    partner = 211;
+    home = 32;
+    away = 33;
+    note("S2: moves of a linked queue with its own unlink and other links right behind");
+    set_period(home, 400);
+    set_period(away, 40);
+    set_period(34, 40);
+    configure_queues(moved, 2, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, home, 1);
+    configure_queues(212, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 34, 1);
+    configure_queues(213, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, home, 1);
+    read_back_shapes("the SHAPE writes of queues 210 to 213");
+    answer_min = 0;
+    answer_max = 0;
+
+    // Time the same notifications without a move, in each phase of the slot
+    alone_low = FAR_FUTURE;
+    alone_high = 0;
+    for (int step = 0; step < 9; step++) begin
+      top_up(partner, partner, 4);
+      answer_held[moved] = 1;
+      enqueue(moved, 64);
+      wait_answer_held(moved, 2000);
+      wait_cycles(longint'(step));
+      unlink_and_links(latency);
+      alone_low = latency < alone_low ? latency : alone_low;
+      alone_high = latency > alone_high ? latency : alone_high;
+    end
+    note($sformatf("S2: without a move queue 212 served %0d to %0d cycles after its enqueue", alone_low, alone_high));
+
+    behind = 0;
+    for (int position = 0; position < 3; position++) begin
+      place = position == 0 ? "only member" : (position == 1 ? "tail" : "head");
+      worst = 0;
+      wait_queues_empty(partner, 1, 6000);
+      for (int offset = 0; offset < FOLLOW_OFFSETS; offset++) begin
+        // Link the queue and hold the answer to its ID
+        if (position != 0) begin
+          top_up(partner, partner, 4);
+        end
+        answer_held[moved] = 1;
+        enqueue(moved, 64);
+        wait_answer_held(moved, 2000);
+        if (position == 2) begin
+          top_up(partner, partner, 4);
+          wait_grant(partner, 1000);
+        end
+
+        // Move it, then send its dequeue and two links behind the move
+        model.restart_windows(moved, FAR_FUTURE);
+        ring.write_register(rate_address(moved), 32'(8 * ONE_BYTE_PER_CYCLE));
+        ring.write_register(shape_address(moved), {10'b0, 6'(away), 16'd16000});
+        wait_cycles(longint'(offset));
+        model.write_register(rate_address(moved), 32'(8 * ONE_BYTE_PER_CYCLE), cycle);
+        model.write_register(shape_address(moved), {10'b0, 6'(away), 16'd16000}, cycle);
+        unlink_and_links(latency);
+        worst = latency > worst ? latency : worst;
+
+        // The queue is served in its new group, and group 32 still serves its ring
+        read_back_shapes("the move of queue 210");
+        read_register(shape_address(moved), data);
+        if (data !== {10'b0, 6'(away), 16'd16000}) begin
+          fail($sformatf("S2: SHAPE(210) %h after the move to group %0d", data, away));
+        end
+        enqueue(moved, 64);
+        wait_queues_empty(moved, 1, 2000);
+        if (position != 0) begin
+          top_up(partner, partner, 4);
+          wait_grant(partner, 1000);
+        end
+        check_queues(moved, 1, 1);
+        check_queues(212, 2, 1);
+        note($sformatf("S2 %s, links %0d cycles after the SHAPE frame: queue 212 served %0d cycles after its enqueue",
+                       place, offset, latency));
+
+        // Bring the queue back while it is empty
+        change_profile(moved, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, home);
+        read_back_shapes("the move back of queue 210");
+      end
+      note($sformatf("S2 %s: queue 212 served at most %0d cycles after its enqueue", place, worst));
+      if (worst > alone_high + FOLLOW_WAIT) begin
+        fail($sformatf("S2 %s: a link behind a move and an unlink of the moved queue waited %0d cycles, at most %0d",
+                       place, worst - alone_high, FOLLOW_WAIT));
+      end
+      behind = worst > behind ? worst : behind;
+    end
+    if (behind < alone_low + FOLLOW_WAIT - 3) begin
+      fail($sformatf("S2: the links never fell right behind a move, the longest wait %0d cycles", behind - alone_low));
+    end
+    wait_queues_empty(partner, 1, 6000);
+    check_queues(moved, 4, 1);
+  endtask
+
   task automatic run_rate_change();
     int heavy;
     int directed;
@@ -1364,6 +1587,7 @@
     configure_queues(203, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, directed + 1, 1);
     configure_queues(205, 2, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, directed + 3, 2);
     confirm_writes();
+    read_back_shapes("the start-up writes");
     ready_mode = 0;
     answer_min = 0;
     answer_max = 3;
@@ -1424,6 +1648,8 @@
     check_queues(205, 2, 1);
     ready_mode = 0;
 
+    moves_with_followers();
+
     // Full load on the heavy groups, then moves measured against it
     note($sformatf("full load of 128 queues on %0d groups", heavy));
     chunk_mode = 1;
@@ -1680,6 +1906,7 @@
     configure_queues(8, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 8, 1);
     configure_queues(9, 1, 1, longint'(ONE_BYTE_PER_CYCLE), 65535, 9, 1);
     confirm_writes();
+    read_back_shapes("the start-up writes");
     ready_mode = 0;
     answer_min = 0;
     answer_max = 0;
@@ -1814,6 +2041,7 @@
     end
     configure_queues(100, GROUPS, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 0, GROUPS);
     confirm_writes();
+    read_back_shapes("the writes of queues 100 to 143");
     for (int g = 0; g < GROUPS; g++) begin
       activate_alone(100 + g, longint'(spread_period(g)), 6, worst, checked);
     end
@@ -1853,6 +2081,7 @@
     end
     configure_queues(0, 280, 1, longint'(2 * ONE_BYTE_PER_CYCLE), 8000, 0, GROUPS);
     confirm_writes();
+    read_back_shapes("the start-up writes");
     answer_min = 0;
     answer_max = 4;
 
@@ -1961,6 +2190,37 @@
     end
   endtask
 
+  // Give every profile and period above the given ones a value of its own
+  task automatic fill_tables(input int first_queue, input int first_group);
+    for (int q = first_queue; q < QUEUES; q++) begin
+      write_register(rate_address(q), 32'($urandom_range(24'hFF_FFFF)));
+      write_register(shape_address(q), {10'b0, 6'($urandom_range(GROUPS - 1)), 16'($urandom())});
+    end
+    for (int g = first_group; g < GROUPS; g++) begin
+      set_period(g, int'($urandom_range(16383, 6)));
+    end
+    confirm_writes();
+    note($sformatf("profiles %0d to %0d and periods %0d to %0d written", first_queue, QUEUES - 1, first_group,
+                   GROUPS - 1));
+  endtask
+
+  // Read back every profile and every period
+  task automatic check_tables(input string after);
+    int errors_before;
+    longint start;
+    errors_before = errors;
+    start = cycle;
+    for (int q = 0; q < QUEUES; q++) begin
+      read_check(rate_address(q));
+      read_check(shape_address(q));
+    end
+    for (int g = 0; g < GROUPS; g++) begin
+      read_check(period_address(g));
+    end
+    note($sformatf("%0d profiles and %0d periods read back after %s in %0d cycles, %0d errors", QUEUES, GROUPS,
+                   after, cycle - start, errors - errors_before));
+  endtask
+
   task automatic run_resets();
     logic [63:0] captured;
     logic [31:0] data;
@@ -1974,6 +2234,7 @@
     end
     configure_queues(0, 32, 1, longint'(2 * ONE_BYTE_PER_CYCLE), 6000, 0, 8);
     confirm_writes();
+    read_back_shapes("the start-up writes");
     ready_mode = 1;
     ready_percent = 80;
     answer_min = 0;
@@ -2058,6 +2319,119 @@
     check_status();
     write_register(REG_STATUS, 32'h6);
     check_status();
+
+    reset_against_moves();
+  endtask
+
+  // S3: a core reset between a SHAPE write and its group write. The reset
+  // follows the return of the write frame by 0 to 31 cycles. Early resets
+  // find the request still open in the crossing, which serves the write
+  // again after the sweep with the staged rate that the reset cleared, so
+  // RATE reads 0. Later ones drop the pending move, and the queue keeps its
+  // old group with the new rate and burst. In the second pass the queue is
+  // linked, and the first half of its move unlinks it from the old group.
+  localparam int RESET_OFFSETS = 32;
+
+  task automatic reset_against_moves();
+    int queue_id;
+    int old_group;
+    int new_group;
+    logic [31:0] new_rate;
+    logic [15:0] new_burst;
+    logic [31:0] rate;
+    logic [31:0] shape;
+    string outcome;
+    string pass_name;
+    int kept_old;
+    int served_again;
+    int completed;
+    queue_id = 40;
+    model.stop_liveness();
+    note("S3: core resets between a SHAPE write and its group write");
+    set_period(3, 30);
+    set_period(6, 45);
+    write_register(rate_address(queue_id), 32'(4 * ONE_BYTE_PER_CYCLE));
+    write_register(shape_address(queue_id), {10'b0, 6'd3, 16'd3000});
+    read_back_shapes("the first SHAPE write of queue 40");
+    ready_mode = 0;
+    answer_min = 0;
+    answer_max = 0;
+    for (int linked = 0; linked < 2; linked++) begin
+      pass_name = linked != 0 ? "linked" : "idle";
+      kept_old = 0;
+      served_again = 0;
+      completed = 0;
+      for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
+        old_group = model.group[queue_id];
+        new_group = old_group == 3 ? 6 : 3;
+        new_rate = 32'(4 * ONE_BYTE_PER_CYCLE + 64 * (offset + 1));
+        new_burst = 16'(3000 + 10 * offset + linked);
+
+        // Hold the answer of one packet, so that the queue stays linked
+        if (linked != 0) begin
+          answer_held[queue_id] = 1;
+          enqueue(queue_id, 64);
+          wait_answer_held(queue_id, 2000);
+        end
+
+        // Write the profile, then reset the core some cycles after the frame returns
+        ring.write_register(rate_address(queue_id), new_rate);
+        ring.write_register(shape_address(queue_id), {10'b0, 6'(new_group), new_burst});
+        wait_cycles(longint'(offset));
+        core_reset(4);
+        held.delete();
+        packets[queue_id].delete();
+        answer_held[queue_id] = 0;
+        wait_running(700);
+
+        // Read back: the burst is the new one, and the group the old or the new
+        ring.read_register(rate_address(queue_id), rate);
+        ring.read_register(shape_address(queue_id), shape);
+        if (shape[15:0] !== new_burst || shape[31:22] !== '0) begin
+          fail($sformatf("S3: SHAPE(40) %h after a core reset, burst %0d written", shape, new_burst));
+        end
+        if (shape[21:16] === 6'(old_group) && rate === new_rate) begin
+          kept_old++;
+          outcome = "old group, new rate and burst";
+        end else if (shape[21:16] === 6'(new_group) && rate === new_rate) begin
+          completed++;
+          outcome = "new group, rate and burst";
+        end else if (shape[21:16] === 6'(new_group) && rate === 32'h0) begin
+          served_again++;
+          outcome = "new group and burst, rate 0 from a write served again after the sweep";
+        end else begin
+          outcome = "wrong";
+          fail($sformatf("S3: RATE(40) %h and SHAPE(40) %h after a core reset, %h and group %0d written over group %0d",
+                         rate, shape, new_rate, new_group, old_group));
+        end
+        note($sformatf("S3 %s, reset %0d cycles after the SHAPE frame: %s", pass_name, offset, outcome));
+
+        // Repeat both writes where RATE or SHAPE differs, then serve the queue
+        model.write_register(rate_address(queue_id), new_rate, cycle);
+        model.write_register(shape_address(queue_id), {10'b0, 6'(new_group), new_burst}, cycle);
+        if (rate !== new_rate || shape !== {10'b0, 6'(new_group), new_burst}) begin
+          write_register(rate_address(queue_id), new_rate);
+          write_register(shape_address(queue_id), {10'b0, 6'(new_group), new_burst});
+        end
+        read_back_shapes("the repair of queue 40");
+        ring.read_register(rate_address(queue_id), rate);
+        ring.read_register(shape_address(queue_id), shape);
+        if (rate !== new_rate || shape !== {10'b0, 6'(new_group), new_burst}) begin
+          fail($sformatf("S3: RATE(40) %h and SHAPE(40) %h after the repair, expected %h and %h", rate, shape,
+                         new_rate, {10'b0, 6'(new_group), new_burst}));
+        end
+        enqueue(queue_id, 64);
+        wait_grant(queue_id, 2000);
+        wait_drained(3000);
+      end
+      note($sformatf("S3 %s: %0d resets kept the old group, %0d served the write again, %0d came after the move",
+                     pass_name, kept_old, served_again, completed));
+      if (kept_old == 0) begin
+        fail($sformatf("S3 %s: no core reset fell between a SHAPE write and its group write", pass_name));
+      end
+    end
+    check_queues(40, 1, 1);
+    check_status();
   endtask
 
   // Exercise ring frames and registers
@@ -2134,7 +2508,12 @@
       write_register(REG_STATUS, 32'h0000_0004);
       read_check(REG_STATUS);
     end
-    flush(40, 100);
+
+    // Underflow from an empty queue whose profile is written. A notification
+    // for a queue never configured acts on an undefined group, and from a
+    // four-state start that makes a netlist's clock gate requests unknown.
+    read_back_shapes("the SHAPE writes of queues 5 and 9");
+    flush(9, 100);
     wait_settled(3000);
     read_check(REG_STATUS);
     write_register(REG_STATUS, 32'h0000_0002);
@@ -2142,6 +2521,7 @@
 
     note("backlog and credit registers");
     configure_queues(20, 4, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 0, 1);
+    read_back_shapes("the writes of queues 20 to 23");
     ready_mode = 2;
     enqueue(20, 1000);
     enqueue(20, 0);
@@ -2162,6 +2542,7 @@
     // 31 follows the grant outstanding rules and not the sign.
     note("credit debits, saturation and grant outstanding");
     configure_queues(60, 3, 1, 0, 0, 0, 1);
+    read_back_shapes("the writes of queues 60 to 62");
     flush(60, 1000);
     wait_settled(3000);
     expect_credit(60, 1'b1, -1000);
@@ -2287,6 +2668,104 @@
     read_check(rate_address(11));
     read_check(shape_address(11));
     note($sformatf("%0d frames served, %0d busy", ring.frames, ring.busy_frames));
+
+    first_shapes_in_traffic();
+  endtask
+
+  // S1: queues brought into service while links and unlinks of 32 other
+  // queues keep the ordered queue of ring operations busy. Their six groups
+  // are decided in three slots of four, and a packet every 6 cycles to an
+  // empty queue asks for a ring operation in every slot. Each new queue
+  // gets its first SHAPE write since power-up, so its start group is
+  // undefined, and its first notification waits until SHAPE reads back the
+  // written group. The queue must then be served.
+  bit busy_traffic;
+
+  task automatic keep_rings_busy();
+    int next;
+    int queue_id;
+    next = 0;
+    while (busy_traffic) begin
+      wait_cycles(6);
+      for (int i = 0; i < 32; i++) begin
+        queue_id = 100 + (next + i) % 32;
+        if (packets[queue_id].size() == 0 && model.backlog[queue_id] == 0 && !model.answer_pending[queue_id]) begin
+          enqueue(queue_id, 64);
+          next = (next + i + 1) % 32;
+          break;
+        end
+      end
+    end
+  endtask
+
+  task automatic first_shapes_in_traffic();
+    int target;
+    int group;
+    int reads;
+    int earlier;
+    int status_reads;
+    longint start;
+    longint waited;
+    logic [31:0] data;
+    logic [31:0] shape;
+    note("S1: new queues brought into service beside the ring operations of 32 busy queues");
+    for (int g = 38; g < 44; g++) begin
+      set_period(g, 24);
+    end
+    set_period(36, 50);
+    set_period(37, 50);
+    configure_queues(100, 32, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 38, 6);
+    read_back_shapes("the SHAPE writes of queues 100 to 131");
+    ready_mode = 0;
+    answer_min = 0;
+    answer_max = 0;
+    busy_traffic = 1;
+    earlier = readback_earlier;
+    status_reads = 0;
+    fork
+      keep_rings_busy();
+      begin
+        wait_cycles(500);
+        for (int k = 0; k < 8; k++) begin
+          target = 300 + 7 * k;
+          group = 36 + k % 2;
+          shape = {10'b0, 6'(group), 16'(2000 + k)};
+          write_register(rate_address(target), 32'(8 * ONE_BYTE_PER_CYCLE));
+          write_register(shape_address(target), shape);
+
+          // Read STATUS first for every second queue. Bit 3 must read 0
+          // like every unlisted bit, also with the move just sent.
+          if (k % 2 == 0) begin
+            read_check(REG_STATUS);
+            status_reads++;
+          end
+
+          // Read SHAPE back until it holds the written group
+          read_back_shape(target, data, reads);
+          if (data !== shape) begin
+            fail($sformatf("S1: SHAPE(%0d) %h at the end of its read-back, written %h", target, data, shape));
+          end
+
+          // The enqueue may wait behind a full notification FIFO, one entry a slot
+          enqueue(target, 64);
+          start = cycle;
+          wait_grant(target, FIRST_ID_BOUND + 3 * 256);
+          waited = cycle - start;
+          note($sformatf("S1: queue %0d, group %0d: group read back at read %0d, ID %0d cycles after the enqueue",
+                         target, group, reads, waited));
+        end
+        busy_traffic = 0;
+      end
+    join
+    note($sformatf("S1: %0d SHAPE reads showed an earlier group, %0d STATUS reads right after a SHAPE write, %0d %s",
+                   readback_earlier - earlier, status_reads, model.links + model.unlinks, "ring operations so far"));
+    wait_drained(5000);
+    for (int k = 0; k < 8; k++) begin
+      read_check(shape_address(300 + 7 * k));
+      check_queues(300 + 7 * k, 1, 1);
+    end
+    check_queues(100, 32, 1);
+    check_status();
   endtask
 
   // Fetch again and compare with the last read. The fetch is busy while
@@ -2357,6 +2836,7 @@
     end
     configure_queues(0, 4, 1, longint'(ONE_BYTE_PER_CYCLE), 4000, 0, 2);
     confirm_writes();
+    read_back_shapes("the writes after MBIST");
     check_status();
     ids_before = ids;
     for (int q = 0; q < 4; q++) begin
@@ -2513,6 +2993,7 @@
     end
     configure_queues(0, 4, 1, longint'(ONE_BYTE_PER_CYCLE), 4000, 0, 2);
     confirm_writes();
+    read_back_shapes("the start-up writes");
     ready_mode = 0;
 
     note("IDCODE after reset, instruction capture, BYPASS");
@@ -2588,7 +3069,12 @@
       fail($sformatf("MBIST status %h before any run", status));
     end
 
-    // Scan mode, entered with both resets low
+    // Scan mode, entered with both resets low. Every profile and period
+    // holds a written value, so a macro write left in the pin registers by
+    // the last pattern shows in the read-back after the sweep. The writes
+    // and the read-back take about 160,000 cycles.
+    watchdog_cycles += 200000;
+    fill_tables(4, 2);
     note("R7: scan mode entered and left through the TAP");
     enqueue(0, 500);
     wait_drained(2000);
@@ -2598,11 +3084,18 @@
     model.reset_core(cycle);
     ring.ring_reset_hold(1);
     wait_cycles(10);
+    scan_asked_at = $realtime;
+    scan_checks_from = FAR_FUTURE;
     tap.shift_ir(IR_SCAN_MODE, captured_ir);
     if (captured_ir !== 4'b0001) begin
       fail($sformatf("instruction capture %b", captured_ir));
     end
 
+    // Wait one more tck cycle, because test_mode rises at the tck edge that
+    // leaves Update-IR. Resets released and a shift started before it would
+    // let the macros act on whatever the chains shift into their pin registers.
+    tap.idle(1);
+
     // Shift random patterns; no output is defined until scan mode ends
     hold_active = 1;
     hold_grace_until = FAR_FUTURE;
@@ -2617,10 +3110,32 @@
     scan_en = 0;
     wait_cycles(20);
 
-    // Leave scan mode: core and ring node stay held
-    tap.shift_ir(IR_BYPASS, captured_ir);
+    // Shift again and leave scan mode inside the shift, so that the macro
+    // pin registers hold pattern bits when test_mode falls and take new ones
+    // at each edge until scan_en falls. The 1,000 shifts refill every chain,
+    // whose longest holds 832 elements in hogfish64 and 739 in hogfish.
+    scan_shifting = 1;
+    scan_en = 1;
+    fork
+      while (scan_shifting) begin
+        @(negedge clk);
+        scan_in = 8'($urandom());
+      end
+      begin
+        wait_cycles(1000);
+
+        // Leave scan mode: core and ring node stay held
+        tap.shift_ir(IR_BYPASS, captured_ir);
+        wait_cycles(8);
+        scan_shifting = 0;
+      end
+    join
+    scan_en = 0;
     hold_grace_until = cycle + 24;
+    scan_checks_from = hold_grace_until;
     wait_cycles(24);
+    note($sformatf("R7: outputs unchecked in scan mode from cycle %0d to %0d, unknown in %0d of them",
+                   scan_window_start, scan_checks_from - 1, scan_unknown_cycles));
     ring.scan_active = 0;
     node_held = 1;
     wait_cycles(1000);
@@ -2631,7 +3146,7 @@
     ring.ring_reset(0);
     node_held = 0;
     wait_running(700);
-    check_profiles(0, 4);
+    check_tables("scan mode");
     enqueue(1, 300);
     wait_drained(3000);
     check_queues(0, 4, 1);
@@ -2687,6 +3202,7 @@
     end
     configure_queues(0, 4, 1, longint'(ONE_BYTE_PER_CYCLE), 4000, 0, 2);
     confirm_writes();
+    read_back_shapes("the writes after MBIST");
     for (int q = 0; q < 4; q++) begin
       enqueue(q, 100 + q);
     end
@@ -2722,6 +3238,7 @@
     configure_queues(16, 4, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 10, 1);
     configure_queues(20, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 11, 1);
     confirm_writes();
+    read_back_shapes("the start-up writes");
     ready_mode = 0;
 
     // R2: one queue per group at half a byte a cycle, kept backlogged, with
@@ -2895,6 +3412,7 @@
     configure_queues(33, 2, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 29, 1);
     configure_queues(35, 2, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 41, 1);
     confirm_writes();
+    read_back_shapes("the writes of queues 24 to 36");
     answer_min = 0;
     answer_max = 0;
     model.start_liveness(cycle, 1500);
@@ -2983,6 +3501,7 @@
     configure_queues(5, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 5, 1);
     configure_queues(6, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 6, 1);
     confirm_writes();
+    read_back_shapes("the start-up writes");
     ready_mode = 0;
     answer_min = 0;
     answer_max = 0;
@@ -3043,6 +3562,7 @@
     end
     configure_queues(0, 128, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 0, GROUPS);
     confirm_writes();
+    read_back_shapes("the start-up writes");
     ready_mode = 0;
     answer_min = 0;
     answer_max = 0;
@@ -3074,6 +3594,7 @@
     note("case 2: 128 queues in one group at line rate");
     configure_queues(0, 128, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 0, 1);
     confirm_writes();
+    read_back_shapes("the writes of queues 0 to 127");
     wait_cycles(500);
     start = cycle;
     operations = model.links + model.unlinks;
@@ -3186,6 +3707,11 @@
       episode_open[g] = 0;
       anchor_taken[g] = 0;
     end
+    readback_earlier = 0;
+    scan_asked_at = -1.0;
+    scan_checks_from = 0;
+    scan_window_start = -1;
+    scan_unknown_cycles = 0;
     timed_decisions = 0;
     worst_due_latency = -1;
     wheel_gate_cycles = 0;
@@ -3204,6 +3730,10 @@
     clk_half = period_ns * 0.5 * 1ns;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("max_errors=%d", max_errors));
+
+    // Once the chains are stitched, scan_out in functional mode is the last
+    // flop of each chain, which need not be defined after reset
+    scan_chains = $test$plusargs("scan_chains");
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
@@ -3229,6 +3759,9 @@
     endcase
     check_probes();
     errors += ring.errors + tap.errors;
+    if (ring.undefined_words != 0) begin
+      note($sformatf("%0d unknown data words read from registers not yet defined", ring.undefined_words));
+    end
     note($sformatf("%0d enqueues, %0d notifications, %0d IDs, %0d ring frames", accepted_enqueues, accepted, ids,
                    ring.frames));
     if (errors == 0) begin

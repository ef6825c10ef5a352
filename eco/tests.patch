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
@@ -414,6 +414,21 @@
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
 
@@ -678,7 +679,7 @@
           fail($sformatf("unknown output: notify_ready %b eligible_valid %b", notify_ready, eligible_valid));
         end else if (eligible_valid && $isunknown(eligible_queue)) begin
           fail("eligible_queue unknown while eligible_valid is high");
-        end else if (!scan_en && $isunknown(scan_out)) begin
+        end else if (!scan_en && !scan_chains && $isunknown(scan_out)) begin
           fail("scan_out unknown");
         end
       end
@@ -1002,7 +1003,11 @@
 
   task automatic read_register(input logic [15:0] address, output logic [31:0] data);
     string problem;
-    ring.read_register(address, data);
+    if (model.read_defined(address)) begin
+      ring.read_register(address, data);
+    end else begin
+      ring.read_undefined(address, data);
+    end
     problem = model.check_read(address, data, cycle, settled());
     if (problem != "") begin
       fail(problem);
@@ -2134,7 +2139,11 @@
       write_register(REG_STATUS, 32'h0000_0004);
       read_check(REG_STATUS);
     end
-    flush(40, 100);
+
+    // Underflow from an empty queue whose profile is written. A notification
+    // for a queue never configured acts on an undefined group, and from a
+    // four-state start that makes a netlist's clock gate requests unknown.
+    flush(9, 100);
     wait_settled(3000);
     read_check(REG_STATUS);
     write_register(REG_STATUS, 32'h0000_0002);
@@ -2603,6 +2612,11 @@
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
@@ -3204,6 +3218,10 @@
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
@@ -3229,6 +3247,9 @@
     endcase
     check_probes();
     errors += ring.errors + tap.errors;
+    if (ring.undefined_words != 0) begin
+      note($sformatf("%0d unknown data words read from registers not yet defined", ring.undefined_words));
+    end
     note($sformatf("%0d enqueues, %0d notifications, %0d IDs, %0d ring frames", accepted_enqueues, accepted, ids,
                    ring.frames));
     if (errors == 0) begin

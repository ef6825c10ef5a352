// Hogfish-SHP testbench
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

module hogfish_tb;

  import hogfish_pkg::*;
  import hogfish_model::*;

  localparam int GROUPS = GROUPS_DEFAULT;
  localparam longint FAR_FUTURE = 64'd1 << 60;

  // A lost activation never produces an ID, so this bound only has to sit
  // well above the notification, link and decision path of a few slots.
  localparam longint FIRST_ID_BOUND = 200;

  // Cycles without a transferred notification after which the notification
  // FIFO is certainly empty and every notification processed (256 entries,
  // one per slot, plus the intake pipeline)
  localparam longint SETTLE_CYCLES = 1000;

  // Clocks
  real period_ns;
  realtime clk_half;
  logic clk;
  logic ring_clk;
  logic tck;

  initial begin
    #(1.3ns);
    forever begin
      clk = ~clk;
      #(clk_half);
    end
  end

  initial begin
    #(7.1ns);
    forever begin
      ring_clk = ~ring_clk;
      #(20ns);
    end
  end

  initial begin
    #(13.7ns);
    forever begin
      tck = ~tck;
      #(25ns);
    end
  end

  // DUT pins
  logic rst_n;
  logic notify_valid;
  logic notify_ready;
  logic notify_dequeue;
  logic [8:0] notify_queue;
  logic [13:0] notify_length;
  logic eligible_valid;
  logic eligible_ready;
  logic [8:0] eligible_queue;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic tdo_enable;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  hogfish dut (
    .clk(clk),
    .rst_n(rst_n),
    .notify_valid(notify_valid),
    .notify_ready(notify_ready),
    .notify_dequeue(notify_dequeue),
    .notify_queue(notify_queue),
    .notify_length(notify_length),
    .eligible_valid(eligible_valid),
    .eligible_ready(eligible_ready),
    .eligible_queue(eligible_queue),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_enable(tdo_enable),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic core_down;
  logic node_held;

  hogfish_ring_master ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_down(core_down),
    .node_held(node_held)
  );

  hogfish_tap_driver tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_enable(tdo_enable)
  );

  // Run state
  string test_name;
  int seed;
  longint cycle;
  longint watchdog_cycles;
  int errors;
  int max_errors;
  logic [31:0] last_read;
  engine_model model;

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime / 1ns, cycle, message);
    end
    if (errors == max_errors) begin
      $display("BENCH FAIL: %s, stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Core reset, sweep and hold tracking
  bit core_reset_seen;
  bit core_running;
  bit hold_active;
  longint hold_grace_until;
  longint rst_low_cycles;
  longint release_cycle;
  longint sweep_end_cycle;
  bit late_sweep_reported;
  logic rst_previous;

  // Traffic on the two clk interfaces
  typedef struct {
    bit is_dequeue;
    int queue_id;
    int length;
  } notification_t;

  typedef struct {
    longint due;
    int queue_id;
    int length;
  } answer_t;

  // An ID is the first of an activation when its queue had no backlog
  // since its previous ID
  typedef struct {
    longint time_seen;
    int queue_id;
    bit activation;
  } id_record_t;

  notification_t notes [$];
  answer_t answers [$];
  notification_t held [$];
  int packets [QUEUES][$];
  int ready_mode;
  int ready_percent;
  int answer_min;
  int answer_max;
  bit chunk_mode;
  int notify_percent;
  bit check_ready_high;

  longint last_accept_cycle;
  longint accepted;
  longint accepted_enqueues;
  longint ids;
  longint last_id_cycle;
  bit previous_valid;
  bit previous_ready;
  logic [8:0] previous_queue;
  bit log_ids;
  bit flushed_under_id [QUEUES];
  longint enqueued_at [QUEUES];
  id_record_t id_log [$];

  // Gap measurement around moves
  bit gap_window;
  longint gap_window_until;
  longint gap_window_max;
  longint gap_baseline_max;
  bit gap_baseline;

  // Due-to-output timing from the wheel probe
  bit due_timing;
  bit due_before [GROUPS];
  bit active_before [GROUPS];
  longint fell_due_at [GROUPS];
  longint last_due_cycle [GROUPS];
  longint timed_decisions;
  longint worst_due_latency;
  longint latency_count [32];
  longint wheel_gate_cycles;
  longint probe_latency [longint];

  // Due-to-output timing at the pins. An episode of a group runs from the
  // ID of its activation to the read of DUE(g) after its ring has emptied.
  typedef struct {
    int group;
    longint fall;
    longint output_cycle;
    longint due_until;
  } service_t;

  typedef struct {
    int group;
    longint output_cycle;
  } output_t;

  bit pin_timing;
  bit episode_open [GROUPS];
  longint episode_start [GROUPS];
  longint episode_release [GROUPS];
  bit anchor_taken [GROUPS];
  logic [DUE_BITS-1:0] anchor_due [GROUPS];
  int anchor_low [GROUPS];
  int anchor_high [GROUPS];
  service_t services [$];
  output_t id_outputs [$];

  // Answers held back until the test releases them
  bit answer_held [QUEUES];

  // Settled means every transferred notification has been processed
  function automatic bit settled();
    return notes.size() == 0 && answers.size() == 0 && cycle - last_accept_cycle > SETTLE_CYCLES;
  endfunction

  // Pick the length the buffer manager dequeues for an ID
  function automatic int take_packet(int queue_id);
    int length;
    if (packets[queue_id].size() == 0) begin
      return 0;
    end
    if (!chunk_mode) begin
      return packets[queue_id].pop_front();
    end
    length = imix_length();
    if (length >= packets[queue_id][0]) begin
      return packets[queue_id].pop_front();
    end
    packets[queue_id][0] = packets[queue_id][0] - length;
    return length;
  endfunction

  function automatic int imix_length();
    int pick;
    pick = int'($urandom_range(11));
    if (pick < 7) begin
      return 64;
    end
    if (pick < 11) begin
      return 576;
    end
    return 1500;
  endfunction

  function automatic int answer_delay();
    if (answer_max <= answer_min) begin
      return answer_min;
    end
    return int'($urandom_range(answer_max, answer_min));
  endfunction

  // Find the cycle in which each group falls due. A group that was not
  // active in the cycle before fell due in that cycle, the one of the write
  // that activated it.
  function automatic void follow_due();
    bit due_now;
    for (int g = 0; g < GROUPS; g++) begin
      due_now = hogfish_probe::group_due[g] === 1'b1;
      if (due_now && !due_before[g]) begin
        fell_due_at[g] = active_before[g] ? cycle : cycle - 1;
      end
      if (due_now) begin
        last_due_cycle[g] = cycle;
      end
      due_before[g] = due_now;
      active_before[g] = hogfish_probe::group_active[g] === 1'b1;
    end
  endfunction

  // Time an ID from the cycle in which its group fell due to the cycle in
  // which it is in the output register. It counts only when no other group
  // was due and no other ID was at the pins in between.
  task automatic time_decision(input int queue_id, input longint output_cycle);
    int group;
    longint latency;
    group = model.group[queue_id];
    if (group < 0 || group >= GROUPS || fell_due_at[group] < 0 || last_id_cycle - 1 >= fell_due_at[group]) begin
      return;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (g != group && last_due_cycle[g] >= fell_due_at[group]) begin
        return;
      end
    end
    latency = output_cycle - fell_due_at[group];
    probe_latency[output_cycle] = latency;
    timed_decisions++;
    if (latency >= 0 && latency < 32) begin
      latency_count[latency]++;
    end
    if (latency > worst_due_latency) begin
      worst_due_latency = latency;
    end
    if (latency > 14) begin
      fail($sformatf("queue %0d in group %0d: %0d cycles from falling due at %0d to the output register, limit 14",
                     queue_id, group, latency, fell_due_at[group]));
    end
  endtask

  // Open an episode at the ID of each activation and note every output cycle
  task automatic log_output(input int queue_id, input bit activation, input longint output_cycle);
    output_t record;
    record.group = model.group[queue_id];
    record.output_cycle = output_cycle;
    id_outputs.push_back(record);
    if (activation) begin
      if (episode_open[record.group]) begin
        fail($sformatf("group %0d activated again before its last episode was closed", record.group));
      end
      episode_open[record.group] = 1;
      episode_start[record.group] = output_cycle;
      episode_release[record.group] = release_cycle;
      anchor_taken[record.group] = 0;
    end
  endtask

  // Output cycles of the IDs of a group's open episode, in order
  function automatic void episode_outputs(input int group, output longint cycles [$]);
    cycles.delete();
    if (!episode_open[group]) begin
      return;
    end
    foreach (id_outputs[i]) begin
      if (id_outputs[i].group == group && id_outputs[i].output_cycle >= episode_start[group]) begin
        cycles.push_back(id_outputs[i].output_cycle);
      end
    end
  endfunction

  // Read DUE(g) and note the cycles in which the read started and returned
  task automatic read_due(input int group, output logic [DUE_BITS-1:0] due, output bit active, output longint start,
                          output longint finish);
    logic [31:0] data;
    start = cycle;
    ring.read_register(REG_DUE_BASE + 16'(group), data);
    finish = cycle;
    due = data[DUE_BITS-1:0];
    active = data[DUE_BITS];
    if (data[31:DUE_BITS+1] !== '0) begin
      fail($sformatf("DUE(%0d) read %h, bits above the active bit set", group, data));
    end
  endtask

  // Read the due time of a group after the ID of its activation. The read
  // shows the due time after s services, s between the IDs seen before it
  // started and one more than those seen when it returned.
  task automatic anchor_episode(input int group);
    logic [DUE_BITS-1:0] due;
    bit active;
    longint start;
    longint finish;
    longint cycles [$];
    episode_outputs(group, cycles);
    if (cycles.size() == 0) begin
      fail($sformatf("no activation of group %0d to read the due time of", group));
      return;
    end
    anchor_low[group] = cycles.size();
    read_due(group, due, active, start, finish);
    episode_outputs(group, cycles);
    anchor_high[group] = cycles.size() + 1;
    anchor_due[group] = due;
    anchor_taken[group] = 1;
  endtask

  // Close an episode once the ring has emptied. The activation falls due in
  // the cycle of the write that sets due = time_now, and every service adds
  // the period, so service k falls due where time_now equals due + k x P.
  // The anchor read fixes the activation's due time: of its candidates one
  // period apart, the one that puts the activation before its own ID and
  // less than a period ahead of it. The read at the close must then show
  // the due time after every service with an ID, or one more for a service
  // that found the emptied queue before its unlink.
  task automatic close_episode(input int group);
    logic [DUE_BITS-1:0] final_due;
    logic [DUE_BITS-1:0] candidate;
    logic [DUE_BITS-1:0] gap;
    bit active;
    longint start;
    longint finish;
    longint period;
    longint first_time;
    longint lag;
    longint due_zero;
    longint picked;
    int count;
    int extra;
    longint cycles [$];
    service_t service;
    if (!episode_open[group]) begin
      return;
    end
    read_due(group, final_due, active, start, finish);
    episode_outputs(group, cycles);
    episode_open[group] = 0;
    count = cycles.size();
    period = longint'(model.period[group]);
    if (active) begin
      fail($sformatf("DUE(%0d) shows the group active after its ring emptied", group));
      return;
    end
    if (!anchor_taken[group]) begin
      fail($sformatf("group %0d closed with no due time read after its activation", group));
      return;
    end

    // Place the activation
    first_time = cycles[0] - episode_release[group] - 1;
    picked = -1;
    due_zero = 0;
    for (int s = anchor_low[group]; s <= anchor_high[group]; s++) begin
      candidate = anchor_due[group] - DUE_BITS'(longint'(s) * period);
      gap = DUE_BITS'(first_time) - candidate;
      lag = longint'(gap);
      if (lag < period) begin
        picked = s;
        due_zero = first_time - lag;
      end
    end
    if (picked < 0) begin
      fail($sformatf("DUE(%0d) read %0d after its activation fits no service from %0d to %0d", group,
                     anchor_due[group], anchor_low[group], anchor_high[group]));
      return;
    end

    // Compare the prediction with the read at the close
    extra = -1;
    for (int more = 0; more <= 1; more++) begin
      if (DUE_BITS'(due_zero + longint'(count + more) * period) == final_due) begin
        extra = more;
      end
    end
    if (extra < 0) begin
      fail($sformatf("DUE(%0d) read %0d after %0d services, predicted %0d", group, final_due, count,
                     DUE_BITS'(due_zero + longint'(count) * period)));
      return;
    end

    // Keep each service for the timing at the end of the run
    for (int k = 0; k < count; k++) begin
      service.group = group;
      service.fall = due_zero + longint'(k) * period + episode_release[group] + 1;
      service.output_cycle = cycles[k];
      service.due_until = service.output_cycle;
      services.push_back(service);
    end
    if (extra != 0) begin
      service.group = group;
      service.fall = due_zero + longint'(count) * period + episode_release[group] + 1;
      service.output_cycle = -1;
      service.due_until = finish;
      services.push_back(service);
    end
  endtask

  task automatic close_all_episodes();
    for (int g = 0; g < GROUPS; g++) begin
      close_episode(g);
    end
  endtask

  // Time every uncontended decision from the cycle its group fell due to
  // the cycle its ID was in the output register. A decision is contended
  // when another group was due at any time in between, counted from its
  // falling due to its own ID, or another ID was at the pins.
  task automatic report_pin_latency();
    longint latency;
    longint worst;
    longint timed;
    longint counts [32];
    longint agreed;
    bit contended;
    service_t service;
    service_t other;
    worst = -1;
    timed = 0;
    agreed = 0;
    foreach (counts[i]) begin
      counts[i] = 0;
    end
    foreach (services[i]) begin
      service = services[i];
      if (service.output_cycle < 0) begin
        continue;
      end
      latency = service.output_cycle - service.fall;
      if (latency < 0) begin
        fail($sformatf("group %0d: ID at %0d before the group fell due at %0d", service.group, service.output_cycle,
                       service.fall));
        continue;
      end
      contended = 0;
      foreach (services[j]) begin
        other = services[j];
        if (other.group != service.group && other.fall <= service.output_cycle && other.due_until >= service.fall) begin
          contended = 1;
          break;
        end
      end
      foreach (id_outputs[j]) begin
        if (id_outputs[j].output_cycle >= service.fall && id_outputs[j].output_cycle < service.output_cycle) begin
          contended = 1;
          break;
        end
      end
      if (contended) begin
        continue;
      end
      timed++;
      if (latency < 32) begin
        counts[latency]++;
      end
      if (latency > worst) begin
        worst = latency;
      end
      if (latency > 14) begin
        fail($sformatf("group %0d: %0d cycles from falling due at %0d to the output register, limit 14", service.group,
                       latency, service.fall));
      end
      if (probe_latency.exists(service.output_cycle)) begin
        agreed++;
        if (probe_latency[service.output_cycle] != latency) begin
          fail($sformatf("group %0d: ID at %0d timed at %0d cycles from the pins and %0d from the wheel probe",
                         service.group, service.output_cycle, latency, probe_latency[service.output_cycle]));
        end
      end
    end
    note($sformatf("%0d uncontended decisions timed at the pins from DUE reads, worst %0d cycles", timed, worst));
    for (int i = 0; i < 32; i++) begin
      if (counts[i] != 0) begin
        note($sformatf("  %0d decisions took %0d cycles", counts[i], i));
      end
    end
    if (timed < 200) begin
      fail($sformatf("only %0d uncontended decisions timed at the pins", timed));
    end
    if (due_timing) begin
      note($sformatf("wheel probe: %0d uncontended decisions, worst %0d cycles, %0d of them timed at the pins too",
                     timed_decisions, worst_due_latency, agreed));
      if (worst_due_latency != worst) begin
        fail($sformatf("worst latency %0d cycles from the pins and %0d from the wheel probe", worst,
                       worst_due_latency));
      end
    end
    $display("FIGURE due_latency_cycles %0d", worst);
  endtask

  // Handle an ID transferred at the given cycle
  task automatic take_id(input int queue_id, input longint seen_at);
    int length;
    string problem;
    answer_t answer;
    bit activation;
    activation = model.grant_time[queue_id].size() == 0 ||
                 model.last_empty_at[queue_id] >= model.grant_time[queue_id][$];
    length = take_packet(queue_id);

    // Accept once an ID that was issued before its queue was flushed
    if (flushed_under_id[queue_id]) begin
      flushed_under_id[queue_id] = 0;
      model.answer_pending[queue_id] = 1;
    end else begin
      problem = model.grant(queue_id, seen_at, longint'(length));
      if (problem != "") begin
        fail(problem);
      end
    end
    if (due_timing && ready_mode == 0) begin
      time_decision(queue_id, seen_at - 1);
    end
    if (pin_timing && ready_mode == 0) begin
      log_output(queue_id, activation, seen_at - 1);
    end
    answer.due = answer_held[queue_id] ? FAR_FUTURE : seen_at + longint'(answer_delay());
    answer.queue_id = queue_id;
    answer.length = length;
    answers.push_back(answer);
    if (ids != 0) begin
      if (gap_window) begin
        if (seen_at - last_id_cycle > gap_window_max) begin
          gap_window_max = seen_at - last_id_cycle;
        end
        if (seen_at > gap_window_until) begin
          gap_window = 0;
        end
      end else if (gap_baseline && seen_at - last_id_cycle > gap_baseline_max) begin
        gap_baseline_max = seen_at - last_id_cycle;
      end
    end
    ids++;
    last_id_cycle = seen_at;
    if (log_ids) begin
      id_log.push_back('{seen_at, queue_id, activation});
    end
  endtask

  // Sample outputs and drive inputs once per cycle, away from the edge
  initial begin
    forever begin
      @(negedge clk);
      monitor_cycle();
    end
  end

  task automatic monitor_cycle();
    bit ready_seen;
    bit valid_seen;
    logic [8:0] queue_seen;
    bit ready_drive;
    bit grace;
    notification_t head;
    string problem;
    if (model != null) begin
      ready_seen = notify_ready === 1'b1;
      valid_seen = eligible_valid === 1'b1;
      queue_seen = eligible_queue;

      // Follow the core reset
      if (rst_n && !rst_previous) begin
        release_cycle = cycle;
      end
      rst_previous = rst_n;
      grace = hold_active && cycle < hold_grace_until;

      // Check for unknown outputs once the reset has acted
      if (core_reset_seen && (rst_n || rst_low_cycles > 1)) begin
        if ($isunknown(notify_ready) || $isunknown(eligible_valid)) begin
          fail($sformatf("unknown output: notify_ready %b eligible_valid %b", notify_ready, eligible_valid));
        end else if (eligible_valid && $isunknown(eligible_queue)) begin
          fail("eligible_queue unknown while eligible_valid is high");
        end else if (!scan_en && $isunknown(scan_out)) begin
          fail("scan_out unknown");
        end
      end

      // Check the ports while the core is in reset, initialising or held
      if (!rst_n) begin
        rst_low_cycles++;
        core_running = 0;
        if (core_reset_seen && rst_low_cycles > 1 && (ready_seen || valid_seen)) begin
          fail($sformatf("notify_ready %b eligible_valid %b while rst_n is low", ready_seen, valid_seen));
        end
      end else if (core_reset_seen && !core_running) begin
        if (valid_seen && !grace) begin
          fail("eligible_valid high before the initialisation sweep ended");
        end
        if (ready_seen && !grace) begin
          if (hold_active) begin
            fail("notify_ready high while the core is held");
          end else if (cycle - release_cycle < 512) begin
            fail($sformatf("notify_ready high %0d cycles after rst_n rose, before a 512-cycle sweep",
                           cycle - release_cycle));
          end else begin
            core_running = 1;
            sweep_end_cycle = cycle;
            late_sweep_reported = 0;
            note($sformatf("sweep ended, notify_ready high %0d cycles after rst_n rose", cycle - release_cycle));
          end
        end else if (!hold_active && cycle - release_cycle > 600 && !late_sweep_reported) begin
          late_sweep_reported = 1;
          fail("notify_ready still low 600 cycles after rst_n rose");
        end
      end
      core_down = !rst_n ? rst_low_cycles > 20 : ((cycle - release_cycle < 500) || (hold_active && !grace));

      // Keep eligible_valid and eligible_queue while stalled
      if (core_running && previous_valid && !previous_ready) begin
        if (!valid_seen) begin
          fail("eligible_valid fell while eligible_ready was low");
        end else if (queue_seen !== previous_queue) begin
          fail($sformatf("eligible_queue changed from %0d to %0d while stalled", previous_queue, queue_seen));
        end
      end

      // An empty notification FIFO must take notifications
      if (core_running && check_ready_high && !ready_seen && cycle - last_accept_cycle > SETTLE_CYCLES &&
          cycle - sweep_end_cycle > 8) begin
        fail("notify_ready low with the notification FIFO empty");
      end

      if (due_timing) begin
        follow_due();
      end
      if (hogfish_probe::wheel_gate === 1'b1) begin
        wheel_gate_cycles++;
      end

      // Drive eligible_ready and take IDs
      case (ready_mode)
        0: ready_drive = 1;
        1: ready_drive = int'($urandom_range(99)) < ready_percent;
        default: ready_drive = 0;
      endcase
      eligible_ready = ready_drive;
      if (valid_seen && ready_drive && core_running) begin
        take_id(int'(queue_seen), cycle + 1);
      end
      previous_valid = valid_seen && core_running;
      previous_ready = ready_drive;
      previous_queue = queue_seen;

      // Release answers that are due
      for (int i = 0; i < answers.size(); i++) begin
        if (answers[i].due <= cycle) begin
          head.is_dequeue = 1;
          head.queue_id = answers[i].queue_id;
          head.length = answers[i].length;
          notes.push_back(head);
          answers.delete(i);
          i--;
        end
      end

      // Drive the next notification
      if (notes.size() != 0 && int'($urandom_range(99)) < notify_percent) begin
        head = notes[0];
        notify_valid = 1;
        notify_dequeue = head.is_dequeue;
        notify_queue = 9'(head.queue_id);
        notify_length = 14'(head.length);
        if (ready_seen) begin
          void'(notes.pop_front());
          model.notify(head.is_dequeue, head.queue_id, longint'(head.length), cycle + 1);
          last_accept_cycle = cycle + 1;
          accepted++;
          if (!head.is_dequeue) begin
            accepted_enqueues++;
            enqueued_at[head.queue_id] = cycle + 1;
          end
        end
      end else begin
        notify_valid = 0;
        notify_dequeue = 1'($urandom());
        notify_queue = 9'($urandom());
        notify_length = 14'($urandom());
      end

      // Check liveness and the watchdog
      if (cycle % 64 == 0 && core_running) begin
        problem = model.check_liveness(cycle);
        if (problem != "") begin
          fail(problem);
          model.stop_liveness();
        end
      end
      if (cycle > watchdog_cycles) begin
        $display("ERROR watchdog: %s still running after %0d cycles", test_name, cycle);
        $display("  %0d notifications waiting, %0d answers due, %0d bytes backlogged", notes.size(), answers.size(),
                 model.total_backlog());
        $display("  notify_ready %b, eligible_valid %b", notify_ready, eligible_valid);
        $display("BENCH FAIL: %s", test_name);
        $finish;
      end
    end
  endtask

  // Waiting
  task automatic wait_cycles(input longint count);
    repeat (int'(count)) @(negedge clk);
  endtask

  task automatic wait_running(input longint limit);
    longint start;
    start = cycle;
    while (!core_running && cycle - start < limit) begin
      @(negedge clk);
    end
    if (!core_running) begin
      fail("core never came out of reset");
    end
  endtask

  task automatic wait_settled(input longint limit);
    longint start;
    start = cycle;
    while (!settled() && cycle - start < limit) begin
      @(negedge clk);
    end
    if (!settled()) begin
      fail($sformatf("notifications not settled after %0d cycles (%0d waiting)", limit, notes.size()));
    end
  endtask

  // Wait until the buffer manager holds nothing and every ID is answered
  task automatic wait_drained(input longint limit);
    longint start;
    start = cycle;
    while (cycle - start < limit && (model.total_backlog() != 0 || !settled())) begin
      @(negedge clk);
    end
    if (model.total_backlog() != 0) begin
      fail($sformatf("%0d bytes still backlogged %0d cycles into the drain", model.total_backlog(), limit));
      for (int q = 0; q < QUEUES; q++) begin
        if (model.backlog[q] != 0) begin
          describe_queue(q);
        end
      end
    end
    wait_settled(limit);
  endtask

  // Cycles to repay every queue's backlog and debt at its own rate, plus
  // 20,000 cycles for rounds and the notification FIFO
  function automatic longint drain_bound();
    longint bound;
    longint need;
    bound = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (model.profile_known[q] && model.rate[q] != 0 && model.backlog[q] != 0) begin
        need = longint'((model.backlog[q] + model.debt[q]) * ONE_BYTE_PER_CYCLE / model.rate[q]);
        if (need > bound) begin
          bound = need;
        end
      end
    end
    return bound + 20000;
  endfunction

  // Set aside what the buffer manager holds across a core reset: packets
  // whose enqueue was transferred, answers not yet transferred, and IDs
  // seen before the reset. Enqueues not yet transferred stay queued.
  task automatic hold_packets();
    int waiting [QUEUES];
    notification_t item;
    foreach (waiting[q]) begin
      waiting[q] = 0;
    end
    for (int i = 0; i < notes.size(); i++) begin
      if (notes[i].is_dequeue) begin
        held.push_back(notes[i]);
        notes.delete(i);
        i--;
      end else if (notes[i].length > 0) begin
        waiting[notes[i].queue_id]++;
      end
    end
    foreach (answers[i]) begin
      item.is_dequeue = 1;
      item.queue_id = answers[i].queue_id;
      item.length = answers[i].length;
      held.push_back(item);
    end
    answers.delete();
    for (int q = 0; q < QUEUES; q++) begin
      while (packets[q].size() > waiting[q]) begin
        item.is_dequeue = 1;
        item.queue_id = q;
        item.length = packets[q].pop_front();
        held.push_back(item);
      end
    end
  endtask

  // Dequeue held packets of queues the engine cannot be serving, and drop
  // the others. A dequeue that leaves backlog clears grant outstanding, so
  // one sent to a busy queue could let a second ID out before the first is
  // answered.
  task automatic release_held(output int sent, output int dropped);
    bit busy [QUEUES];
    foreach (busy[q]) begin
      busy[q] = packets[q].size() != 0 || model.backlog[q] != 0 || model.answer_pending[q];
    end
    foreach (notes[i]) begin
      busy[notes[i].queue_id] = 1;
    end
    sent = 0;
    dropped = 0;
    foreach (held[i]) begin
      if (busy[held[i].queue_id]) begin
        dropped++;
      end else begin
        notes.push_back(held[i]);
        sent++;
      end
    end
    held.delete();
  endtask

  // Print what the model and the registers hold for a queue
  task automatic describe_queue(input int q);
    logic [31:0] backlog;
    logic [31:0] credit;
    logic [31:0] shape;
    int group;
    group = model.group[q];
    ring.read_register(backlog_address(q), backlog);
    ring.read_register(credit_address(q), credit);
    ring.read_register(shape_address(q), shape);
    note($sformatf("queue %0d: model %0d bytes, grant outstanding %b, rate %0d, burst %0d, group %0d period %0d", q,
                   model.backlog[q], model.grant_outstanding[q], model.rate[q], model.burst[q], group,
                   model.period[group]));
    note($sformatf("queue %0d: last ID at %0d", q, model.grant_time[q].size() != 0 ? model.grant_time[q][$] : -1));
    note($sformatf("queue %0d: BACKLOG %0d, CREDIT %h, SHAPE %h", q, backlog, credit, shape));
  endtask

  // Resets
  task automatic core_reset(input int low_cycles);
    @(negedge clk);
    #(clk_half * 0.4);
    rst_n = 0;
    core_reset_seen = 1;
    rst_low_cycles = 0;
    core_running = 0;
    hold_active = 0;
    model.reset_core(cycle);
    hold_packets();
    repeat (low_cycles) @(negedge clk);
    #(clk_half * 0.3);
    rst_n = 1;
    note($sformatf("rst_n released at %0.1f ns", $realtime / 1ns));
  endtask

  task automatic enter_hold();
    longint start;
    hold_active = 1;
    hold_grace_until = cycle + 24;
    core_running = 0;
    model.reset_core(cycle);
    hold_packets();
    start = cycle;
    fork
      begin
        while (notify_ready === 1'b1 && cycle - start < 2000) begin
          @(negedge clk);
        end
        if (notify_ready !== 1'b1) begin
          note($sformatf("core held, notify_ready low %0d cycles after the hold was set", cycle - start));
        end
      end
    join_none
  endtask

  task automatic power_up();
    core_reset_seen = 1;
    fork
      ring.ring_reset(0);
      tap.pin_reset();
    join
    core_reset(16);
    wait_running(700);
    check_ready_high = 1;

    // Macro pins hold their start state until the first core reset
    hogfish_probe::clashes = 0;
  endtask

  // Register access
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    ring.write_register(address, data);
    model.write_register(address, data, cycle);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    string problem;
    ring.read_register(address, data);
    problem = model.check_read(address, data, cycle, settled());
    if (problem != "") begin
      fail(problem);
    end
  endtask

  task automatic read_check(input logic [15:0] address);
    read_register(address, last_read);
  endtask

  // Confirm that earlier writes have executed: a read is busy until then
  task automatic confirm_writes();
    logic [31:0] data;
    ring.read_register(REG_VERSION, data);
    if (data !== VERSION) begin
      fail($sformatf("VERSION read %h", data));
    end
  endtask

  task automatic set_period(input int group, input int period);
    write_register(period_address(group), 32'(period));
  endtask

  // Configure queues that share a rate with one staged RATE write
  task automatic configure_queues(input int first, input int count, input int stride, input longint rate,
                                  input int burst, input int first_group, input int groups_used);
    int queue_id;
    write_register(rate_address(first), 32'(rate));
    for (int i = 0; i < count; i++) begin
      queue_id = first + i * stride;
      write_register(shape_address(queue_id), {10'b0, 6'(first_group + i % groups_used), 16'(burst)});
    end
  endtask

  // Change a profile in traffic; shaping windows restart after it completes
  task automatic change_profile(input int queue_id, input longint rate, input int burst, input int group);
    model.restart_windows(queue_id, FAR_FUTURE);
    ring.write_register(rate_address(queue_id), 32'(rate));
    ring.write_register(shape_address(queue_id), {10'b0, 6'(group), 16'(burst)});
    confirm_writes();
    model.write_register(rate_address(queue_id), 32'(rate), cycle);
    model.write_register(shape_address(queue_id), {10'b0, 6'(group), 16'(burst)}, cycle + 32);
  endtask

  // Offer traffic
  task automatic enqueue(input int queue_id, input int length);
    notification_t item;
    item.is_dequeue = 0;
    item.queue_id = queue_id;
    item.length = length;
    if (length > 0) begin
      packets[queue_id].push_back(length);
    end
    notes.push_back(item);
  endtask

  task automatic flush(input int queue_id, input int length);
    notification_t item;
    item.is_dequeue = 1;
    item.queue_id = queue_id;
    item.length = length;
    notes.push_back(item);
  endtask

  // Check BACKLOG and CREDIT of queues once traffic has settled
  task automatic check_queues(input int first, input int count, input int stride);
    for (int i = 0; i < count; i++) begin
      read_check(backlog_address(first + i * stride));
      read_check(credit_address(first + i * stride));
    end
  endtask

  task automatic check_status();
    read_check(REG_STATUS);
  endtask

  // Compare CREDIT(q) with an exact credit in bytes and grant outstanding
  task automatic expect_credit(input int queue_id, input bit granted, input longint bytes);
    logic [31:0] data;
    logic [31:0] expected;
    expected = {granted, 31'(bytes <<< CREDIT_FRACTION)};
    read_register(credit_address(queue_id), data);
    if (data !== expected) begin
      fail($sformatf("CREDIT(%0d) %h, expected %h (grant outstanding %b, %0d bytes)", queue_id, data, expected,
                     granted, bytes));
    end
  endtask

  // Wait until an ID for the queue is at the pins
  task automatic wait_id(input int queue_id, input longint limit);
    longint start;
    start = cycle;
    while (!(eligible_valid === 1'b1 && eligible_queue === 9'(queue_id)) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (eligible_valid !== 1'b1 || eligible_queue !== 9'(queue_id)) begin
      fail($sformatf("no ID for queue %0d within %0d cycles", queue_id, limit));
    end
  endtask

  // Sustain full load on all 512 queues
  task automatic run_workload();
    int visit;
    longint window_start;
    longint window_ids;
    longint window_length;
    real rate;
    watchdog_cycles = 400000;
    power_up();
    note($sformatf("configuring %0d groups and 512 queues", GROUPS));
    // A period of 64 cycles overloads the wheel for any GROUPS from 32 up
    // (a round takes 3 cycles a group), so every slot has a group due
    for (int g = 0; g < GROUPS; g++) begin
      set_period(g, 64);
    end

    // One byte a cycle refills more than the largest packet (1,500 bytes)
    // in the 1,500 or more cycles between visits of a queue, so every
    // decision grants.
    configure_queues(0, QUEUES, 1, longint'(ONE_BYTE_PER_CYCLE), 4096, 0, GROUPS);
    confirm_writes();
    check_status();

    // Fill every queue, then let the rounds settle
    note("filling 512 queues");
    chunk_mode = 1;
    answer_min = 0;
    answer_max = 2;
    ready_mode = 0;
    for (int q = 0; q < QUEUES; q++) begin
      enqueue(q, 16000);
    end
    wait_cycles(3 * QUEUES + 3000);

    // Bound for liveness: a steady round of every group takes 3 cycles a
    // group, and a queue is visited once in as many rounds as its ring
    // holds queues. The fill activates groups over 3 x 512 cycles, and the
    // earliest groups are served first until the due times line up, which
    // delays the rest by at most that spread again. Twice the sum covers
    // dropped winners.
    visit = 3 * GROUPS * ((QUEUES + GROUPS - 1) / GROUPS);
    model.start_liveness(cycle, 2 * (longint'(visit) + 6 * 512));

    note("measuring a window of 30,000 cycles");
    $display("FIGURE workload_start_ns %0d", longint'($realtime / 1ns));
    window_start = cycle;
    window_ids = ids;
    wait_cycles(30000);
    window_ids = ids - window_ids;
    window_length = cycle - window_start;
    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
    rate = real'(window_ids) * 1000.0 / real'(window_length);
    note($sformatf("%0d IDs in %0d cycles", window_ids, window_length));
    $display("FIGURE decisions_per_kcycle %.1f", rate);
    if (rate < 333.0) begin
      fail($sformatf("throughput %.1f decisions per 1,000 cycles, below 333", rate));
    end
    model.stop_liveness();

    // Stop the scheduler and compare backlogs
    ready_mode = 2;
    wait_settled(20000);
    note("reading backlogs");
    for (int q = 0; q < QUEUES; q += 17) begin
      read_check(backlog_address(q));
    end
    check_status();
  endtask

  // Wait out a gap between register reads. With no backlog and no access
  // pending the wheel and engine root gates must be closed once the read
  // has left the crossing, which takes a few cycles after its fetch returns.
  localparam longint GATE_SETTLE_CYCLES = 40;

  task automatic idle_gap(input longint length, inout longint latest_open);
    longint start;
    bit open;
    start = cycle;
    while (cycle - start < length) begin
      @(negedge clk);
      open = (hogfish_probe::wheel_gate_seen && hogfish_probe::wheel_gate !== 1'b0) ||
             (hogfish_probe::engine_gate_seen && hogfish_probe::engine_gate !== 1'b0);
      if (open && cycle - start > latest_open) begin
        latest_open = cycle - start;
      end
    end
  endtask

  // Idle with ring reads only
  task automatic run_idle();
    longint start;
    longint latest_open;
    watchdog_cycles = 100000;
    power_up();
    for (int g = 0; g < 4; g++) begin
      set_period(g, 100 + g);
    end
    configure_queues(0, 8, 1, longint'(ONE_BYTE_PER_CYCLE), 2048, 0, 4);
    ready_mode = 0;
    answer_min = 1;
    answer_max = 4;
    note("short burst before the idle window");
    for (int q = 0; q < 8; q++) begin
      enqueue(q, 64 + 8 * q);
    end
    wait_drained(5000);
    check_queues(0, 8, 1);
    if (hogfish_probe::wheel_gate_seen && wheel_gate_cycles == 0) begin
      fail("the wheel root gate never opened during the burst");
    end
    note("idle window");
    $display("FIGURE idle_start_ns %0d", longint'($realtime / 1ns));
    start = cycle;
    latest_open = -1;
    while (cycle - start < 12000) begin
      read_check(REG_STATUS);
      read_check(REG_VERSION);
      read_check(period_address(2));
      idle_gap(300, latest_open);
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));

    // Check the root gates of the wheel and engine branches
    if (!hogfish_probe::wheel_gate_seen || !hogfish_probe::engine_gate_seen) begin
      note("no probe on the root gates in this netlist, so their enables are not checked");
    end else if (latest_open >= GATE_SETTLE_CYCLES) begin
      fail($sformatf("wheel or engine root gate still enabled %0d cycles into a gap after a read, with nothing pending",
                     latest_open));
    end else begin
      note($sformatf("root gates of the wheel and engine closed from cycle %0d of every gap", latest_open + 1));
    end
    if (ids != 8) begin
      fail($sformatf("%0d IDs for 8 packets", ids));
    end
  endtask

  // Mix random traffic against the model
  int random_queues [64];

  task automatic run_random();
    int queue_id;
    int group;
    int count;
    longint rate;
    int burst;
    longint stop;
    watchdog_cycles = 300000;
    power_up();
    note("random profiles for 64 queues in 16 groups");
    for (int g = 0; g < 16; g++) begin
      set_period(g * (GROUPS / 16), int'($urandom_range(120, 8)));
    end
    for (int i = 0; i < 64; i++) begin
      random_queues[i] = i * 8 + int'($urandom_range(7));
      rate = longint'($urandom_range(32'h7F_FFFF, 32'h8_0000));
      burst = int'($urandom_range(8000));
      group = int'($urandom_range(15)) * (GROUPS / 16);
      write_register(rate_address(random_queues[i]), 32'(rate));
      write_register(shape_address(random_queues[i]), {10'b0, 6'(group), 16'(burst)});
    end
    confirm_writes();
    ready_mode = 1;
    ready_percent = 70;
    notify_percent = 60;
    answer_min = 0;
    answer_max = 40;

    // Random enqueues, flushes of empty queues and profile changes
    note("traffic with back-pressure, flushes and profile changes");
    stop = cycle + 30000;
    count = 0;
    while (cycle < stop) begin
      wait_cycles(longint'($urandom_range(30, 1)));
      queue_id = random_queues[$urandom_range(63)];
      case ($urandom_range(49))
        0: begin
          if (model.backlog[queue_id] == 0 && packets[queue_id].size() == 0 && !model.answer_pending[queue_id]) begin
            flush(queue_id, int'($urandom_range(1500, 1)));
          end
        end
        1: enqueue(queue_id, 0);
        2: enqueue(queue_id, int'($urandom_range(16383, 1)));
        default: enqueue(queue_id, int'($urandom_range(1518, 40)));
      endcase
      if ($urandom_range(199) == 0) begin
        ready_percent = int'($urandom_range(100, 20));
      end
      if ($urandom_range(499) == 0) begin
        count++;
        rate = longint'($urandom_range(32'h7F_FFFF, 32'h8_0000));
        change_profile(queue_id, rate, int'($urandom_range(8000)), int'($urandom_range(15)) * (GROUPS / 16));
      end
      if ($urandom_range(999) == 0) begin
        set_period(int'($urandom_range(15)) * (GROUPS / 16), int'($urandom_range(120, 8)));
      end
    end
    note($sformatf("%0d profile changes, %0d enqueues, %0d IDs so far", count, accepted_enqueues, ids));

    // Drain and compare every queue; the slowest queue sets the time
    ready_mode = 0;
    notify_percent = 100;
    note($sformatf("draining, %0d cycles allowed", drain_bound()));
    wait_drained(drain_bound());
    for (int i = 0; i < 64; i++) begin
      read_check(backlog_address(random_queues[i]));
      read_check(credit_address(random_queues[i]));
      read_check(shape_address(random_queues[i]));
    end
    check_status();
  endtask

  // Move queues between groups in service

  task automatic move_queue(input int queue_id, input int group);
    change_profile(queue_id, model.rate[queue_id], int'(model.burst[queue_id]), group);
  endtask

  // Offset enqueues from the start of the SHAPE write
  task automatic move_against_enqueue(input int queue_id, input int group, input int offset, input int count);
    model.restart_windows(queue_id, FAR_FUTURE);
    ring.write_register(rate_address(queue_id), 32'(model.rate[queue_id]));
    fork
      ring.write_register(shape_address(queue_id), {10'b0, 6'(group), 16'(model.burst[queue_id])});
      begin
        wait_cycles(longint'(offset));
        for (int k = 0; k < count; k++) begin
          enqueue(queue_id, 64);
        end
      end
    join
    confirm_writes();
    model.write_register(rate_address(queue_id), 32'(model.rate[queue_id]), cycle);
    model.write_register(shape_address(queue_id), {10'b0, 6'(group), 16'(model.burst[queue_id])}, cycle + 32);
  endtask

  task automatic run_rate_change();
    int heavy;
    int directed;
    int queue_id;
    longint start;
    longint pace;
    int group;
    longint cost;
    longint worst;
    logic [31:0] data;
    watchdog_cycles = 400000;
    heavy = GROUPS - 12;
    directed = GROUPS - 8;
    power_up();
    note($sformatf("configuring %0d groups and 135 queues", GROUPS - 4));
    for (int g = 0; g < heavy; g++) begin
      set_period(g, 45);
    end
    for (int g = directed; g < GROUPS; g++) begin
      set_period(g, 40);
    end
    configure_queues(0, 128, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 0, heavy);
    configure_queues(200, 3, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, directed, 1);
    configure_queues(203, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, directed + 1, 1);
    configure_queues(205, 2, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, directed + 3, 2);
    confirm_writes();
    ready_mode = 0;
    answer_min = 0;
    answer_max = 3;
    model.start_liveness(cycle, 4000);

    // Move of an empty queue with stale links: 200 leaves a ring that 201
    // and 202 keep using
    note("R5: move of an empty queue with stale links");
    for (int q = 200; q < 203; q++) begin
      enqueue(q, 64);
    end
    wait_drained(4000);
    enqueue(201, 64);
    enqueue(202, 64);
    enqueue(201, 64);
    move_queue(200, directed + 6);
    read_check(shape_address(200));
    enqueue(200, 128);
    enqueue(202, 64);
    wait_drained(4000);
    check_queues(200, 3, 1);

    // Move right after an enqueue to an empty queue, at many offsets
    // Offsets from 0 to 95 cycles place the link both before and after the
    // move in the ordered queue. Four packets show the pace of the group the
    // queue ends in, 160 or 40 cycles, in the gap between its last two IDs.
    note("R5: moves in the slots around an enqueue to an empty queue");
    set_period(directed + 2, 160);
    for (int offset = 0; offset < 96; offset++) begin
      group = offset % 2 == 0 ? directed + 2 : directed + 1;
      move_against_enqueue(203, group, offset, 4);
      start = cycle;
      while ((model.backlog[203] != 0 || notes.size() != 0 || answers.size() != 0) && cycle - start < 3000) begin
        @(negedge clk);
      end
      pace = model.grant_time[203][$] - model.grant_time[203][$ - 1];
      if (model.backlog[203] != 0 || pace < longint'(model.period[group]) - 2 ||
          pace > longint'(model.period[group]) + 2) begin
        fail($sformatf("queue 203 moved to group %0d (period %0d) at offset %0d: last IDs %0d cycles apart", group,
                       model.period[group], offset, pace));
      end
    end
    wait_settled(3000);
    check_queues(203, 1, 1);

    // Moves of a head queue: alone in its ring, and sharing one
    note("R5: moves of a head queue");
    enqueue(205, 16000);
    enqueue(206, 16000);
    for (int i = 0; i < 8; i++) begin
      move_queue(205, i % 2 == 0 ? directed + 5 : directed + 3);
      move_queue(206, i % 2 == 0 ? directed + 3 : directed + 4);
      wait_cycles(200);
    end
    model.stop_liveness();
    ready_mode = 2;
    wait_settled(5000);
    check_queues(205, 2, 1);
    ready_mode = 0;

    // Full load on the heavy groups, then moves measured against it
    note($sformatf("full load of 128 queues on %0d groups", heavy));
    chunk_mode = 1;
    for (int q = 0; q < 128; q++) begin
      enqueue(q, 16000);
    end
    for (int q = 0; q < 128; q++) begin
      enqueue(q, 16000);
    end
    wait_cycles(5000);
    gap_baseline = 1;
    gap_baseline_max = 0;
    wait_cycles(3000);
    gap_baseline = 0;
    note($sformatf("largest gap between IDs with no move: %0d cycles", gap_baseline_max));

    // Move cost: the largest gap between consecutive IDs at the eligible
    // port, minus the 3-cycle slot, over a window that opens before the
    // RATE write of the move and closes with the first ID more than 200
    // cycles after a read has confirmed the SHAPE write. Under full load
    // every slot issues an ID, so any slot the move takes shows as a gap.
    worst = 0;
    for (int i = 0; i < 24; i++) begin
      queue_id = int'($urandom_range(127));
      group = (model.group[queue_id] + 1 + int'($urandom_range(heavy - 2))) % heavy;
      gap_window_max = 0;
      gap_window_until = FAR_FUTURE;
      gap_window = 1;
      move_queue(queue_id, group);
      gap_window_until = cycle + 200;
      while (gap_window && cycle < gap_window_until + 1000) begin
        @(negedge clk);
      end
      if (gap_window) begin
        fail("no ID for 1,000 cycles after a move under full load");
        gap_window = 0;
      end
      ring.read_register(shape_address(queue_id), data);
      if (int'(data[21:16]) != group) begin
        fail($sformatf("move of queue %0d to group %0d not executed after the window", queue_id, group));
      end
      cost = gap_window_max - 3;
      if (cost > worst) begin
        worst = cost;
      end
    end
    note($sformatf("24 moves under full load, largest gap %0d cycles", worst + 3));
    $display("FIGURE move_cost_cycles %0d", worst);
    if (worst > 6) begin
      fail($sformatf("a move cost %0d cycles of service", worst));
    end

    // Compare backlogs with the scheduler stopped
    ready_mode = 2;
    wait_settled(20000);
    for (int q = 0; q < 128; q += 9) begin
      read_check(backlog_address(q));
    end
    check_status();
  endtask

  // Time first activations and uncontended decisions

  longint latency_period [4] = '{67, 71, 79, 89};

  // Periods from 40 cycles up that are not multiples of 3
  function automatic int spread_period(int group);
    return 40 + group + int'((40 + group) % 3 == 0);
  endfunction

  // Latency of a decision due in cycle 0, 1 or 2 of a slot
  function automatic longint decision_latency(longint slot_cycle);
    case (slot_cycle)
      0: return 12;
      1: return 11;
      default: return 13;
    endcase
  endfunction

  // Check the logged IDs of a queue alone in its group against the due
  // times of the group. An activation falls due in cycle 2 of a slot, so
  // service k after it falls due in cycle (2 + k x P) mod 3 and its ID
  // leaves at out_0 + k x P + L_k - L_0. An ID counts as uncontended when no
  // other ID left within 9 cycles before it. If the activation's own ID was
  // contended the anchor is lost, and the uncontended IDs after it are only
  // held within the 3-cycle band of the slot wait. The worst offset is taken
  // over anchored IDs alone.
  task automatic grid_check(input int queue_id, input longint period, output longint worst, output longint count,
                            output int anchors, output int lost);
    longint first;
    longint gap;
    longint service;
    longint offset;
    longint expected;
    longint low;
    longint high;
    bit anchored;
    bit banded;
    bit contended;
    first = -1;
    anchored = 0;
    banded = 0;
    worst = -2;
    low = 0;
    high = 0;
    count = 0;
    anchors = 0;
    lost = 0;
    for (int i = 0; i < id_log.size(); i++) begin
      if (id_log[i].queue_id != queue_id) begin
        continue;
      end
      contended = i > 0 && id_log[i].time_seen - id_log[i - 1].time_seen <= 9;

      // Take a new anchor at each activation
      if (first < 0 || id_log[i].activation) begin
        first = id_log[i].time_seen;
        anchored = !contended;
        banded = 0;
        if (anchored) begin
          anchors++;
        end else begin
          lost++;
        end
        continue;
      end
      if (contended) begin
        continue;
      end

      // Place the ID on the grid of its anchor
      gap = id_log[i].time_seen - first;
      service = (gap + period / 2) / period;
      offset = gap - service * period;
      count++;
      if (anchored) begin
        expected = decision_latency((2 + service * period) % 3) - decision_latency(2);
        if (offset > worst) begin
          worst = offset;
        end
        if (offset != expected) begin
          fail($sformatf("queue %0d: service %0d after activation left at %0d, %0d cycles off its due grid, %s %0d",
                         queue_id, service, id_log[i].time_seen, offset, "expected", expected));
        end
      end else begin
        if (!banded || offset < low) begin
          low = offset;
        end
        if (!banded || offset > high) begin
          high = offset;
        end
        banded = 1;
        if (high - low > 2) begin
          fail($sformatf("queue %0d: ID at %0d is %0d cycles off the grid, spread %0d", queue_id,
                         id_log[i].time_seen, offset, high - low));
        end
      end
    end
    if (first < 0) begin
      fail($sformatf("no ID logged for queue %0d", queue_id));
    end
  endtask

  // Activate a group with a single queue while nothing else is active
  task automatic activate_alone(input int queue_id, input longint period, input int packets_sent,
                                inout longint worst, inout longint checked);
    longint enqueued;
    longint waited;
    longint offset;
    longint count;
    int anchors;
    int lost;
    id_log.delete();
    log_ids = 1;
    enqueue(queue_id, 64);
    while (notes.size() != 0) begin
      @(negedge clk);
    end
    enqueued = enqueued_at[queue_id];
    for (int k = 1; k < packets_sent; k++) begin
      enqueue(queue_id, 64 + 32 * k);
    end
    while (model.queue_grants[queue_id] == 0 || model.last_empty_at[queue_id] >= model.grant_time[queue_id][$]) begin
      @(negedge clk);
    end
    anchor_episode(model.group[queue_id]);
    while ((model.backlog[queue_id] != 0 || notes.size() != 0 || answers.size() != 0) &&
           cycle - enqueued < 200 * longint'(packets_sent) + period * longint'(packets_sent)) begin
      @(negedge clk);
    end
    if (model.backlog[queue_id] != 0) begin
      fail($sformatf("queue %0d alone in its group still holds %0d bytes", queue_id, model.backlog[queue_id]));
    end
    wait_cycles(100);
    log_ids = 0;
    close_episode(model.group[queue_id]);
    grid_check(queue_id, period, offset, count, anchors, lost);
    if (anchors != 1 || lost != 0) begin
      fail($sformatf("queue %0d alone: %0d clean and %0d contended activations, expected one clean", queue_id,
                     anchors, lost));
    end
    if (offset > worst) begin
      worst = offset;
    end
    checked += count;
    waited = id_log[0].time_seen - 1 - enqueued;
    note($sformatf("queue %0d: first ID %0d cycles after its enqueue, %0d later IDs on the due grid", queue_id, waited,
                   count));
  endtask

  // Time the first ID of an idle queue from the transfer of its enqueue
  task automatic first_id(input int queue_id, input string what, output longint waited);
    longint start;
    longint grants_before;
    grants_before = model.queue_grants[queue_id];
    enqueue(queue_id, 64);
    start = cycle;
    while (model.queue_grants[queue_id] == grants_before && cycle - start < FIRST_ID_BOUND) begin
      @(negedge clk);
    end
    waited = -1;
    if (model.queue_grants[queue_id] == grants_before) begin
      fail($sformatf("no ID within %0d cycles of the first enqueue %s", FIRST_ID_BOUND, what));
    end else begin
      waited = model.grant_time[queue_id][$] - 1 - enqueued_at[queue_id];
      note($sformatf("first enqueue %s: ID %0d cycles after the enqueue", what, waited));
    end
  endtask

  task automatic run_latency();
    longint offset;
    longint worst;
    longint checked;
    longint count;
    int anchors;
    int lost;
    int sent [4];
    longint waited;
    longint gap_waited [3];
    longint output_cycle;
    longint output_time;
    longint update_time;
    logic [31:0] credit;
    watchdog_cycles = 200000;
    power_up();
    due_timing = hogfish_probe::wheel_seen;
    pin_timing = 1;
    for (int g = 0; g < 4; g++) begin
      set_period(g, int'(latency_period[g]));
    end
    set_period(8, 50);
    set_period(9, 16383);
    configure_queues(0, 4, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 0, 4);
    configure_queues(8, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 8, 1);
    configure_queues(9, 1, 1, longint'(ONE_BYTE_PER_CYCLE), 65535, 9, 1);
    confirm_writes();
    ready_mode = 0;
    answer_min = 0;
    answer_max = 0;

    // First activation with the wheel branch still gated off
    note("R6: first enqueue after reset");
    first_id(8, "after reset", waited);
    anchor_episode(8);
    wait_drained(2000);
    close_episode(8);
    wait_cycles(5000);
    first_id(8, "after idle", waited);
    anchor_episode(8);
    wait_drained(2000);
    close_episode(8);

    // The engine branch and its slot counter stop while the engine is idle,
    // so after the same core reset and sweep the first ID must take the
    // same time from its enqueue whatever the length of the idle gap
    note("R6: first enqueue after idle gaps in each phase of the slot");
    for (int gap = 0; gap < 3; gap++) begin
      core_reset(10);
      wait_running(700);
      wait_cycles(1000 + longint'(gap));
      first_id(8, $sformatf("%0d cycles after the sweep", 1000 + gap), gap_waited[gap]);
      anchor_episode(8);
      wait_drained(2000);
      close_episode(8);
    end
    if (gap_waited[1] != gap_waited[0] || gap_waited[2] != gap_waited[0]) begin
      fail($sformatf("first ID after idle gaps of 1,000 to 1,002 cycles took %0d, %0d and %0d cycles", gap_waited[0],
                     gap_waited[1], gap_waited[2]));
    end

    // Time a decision against the time base. A core reset clears time_now
    // and every timestamp, so at one byte a cycle the first decision of a
    // queue leaves a credit of exactly t bytes, t being time_now in cycle
    // S + 3 of that decision. time_now counts from the third edge after rst_n
    // rises, and the ID must be in the output register at S + 9, when
    // time_now reads t + 6. The dequeue is held back until CREDIT is read,
    // and the period of 16,383 cycles keeps a second decision away.
    note("decision to output register against the time base");
    core_reset(10);
    wait_running(700);
    answer_min = 3000;
    answer_max = 3000;
    first_id(9, "at one byte a cycle after a core reset", waited);
    if (waited >= 0) begin
      output_cycle = model.grant_time[9][$] - 1;
      ring.read_register(credit_address(9), credit);
      update_time = longint'(credit[CREDIT_BITS-1:CREDIT_FRACTION]);
      output_time = output_cycle - release_cycle - 1;
      note($sformatf("ID in the output register at time_now %0d, its decision updated the credit at %0d",
                     output_time, update_time));
      if (credit[C1_OUTSTANDING] !== 1'b1 || credit[CREDIT_FRACTION-1:0] !== '0 ||
          output_time - update_time != 6) begin
        fail($sformatf("CREDIT(9) %h with the ID out at time_now %0d, expected grant outstanding and %0d bytes",
                       credit, output_time, output_time - 6));
      end
      anchor_episode(9);
    end
    wait_drained(5000);
    close_episode(9);
    answer_min = 0;
    answer_max = 0;

    // Pin-level grid. A link into an empty ring sets due = time_now in the
    // cycle of its activation write, cycle 2 of a slot, and service k of a
    // group of period P falls due k x P cycles later. With out_k the cycle
    // of the k-th ID at the pins, out_k - out_0 - k x P must equal the
    // difference of the specified 12, 11 or 13 cycles. The due-to-output
    // latency itself is timed from the wheel probe on every decision.
    note("activations of one group at a time");
    worst = -2;
    checked = 0;
    for (int g = 0; g < 4; g++) begin
      activate_alone(g, latency_period[g], 12, worst, checked);
      wait_cycles(200);
    end

    // Four single-queue groups on periods that are not multiples of 3, so
    // each group's services fall in every phase of the slot. Queues are kept
    // at three packets and every service issues an ID, so no decision that
    // could contend goes unseen at the pins.
    note("periodic service of four groups");
    id_log.delete();
    log_ids = 1;
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 3; k++) begin
        enqueue(g, 64 + 16 * ((k + g) % 24));
      end
      sent[g] = 3;
      wait_cycles(17);
    end
    fork
      for (int c = 0; c < 12000; c++) begin
        @(negedge clk);
        for (int g = 0; g < 4; g++) begin
          while (packets[g].size() < 3 && sent[g] < 160) begin
            enqueue(g, 64 + 16 * ((sent[g] + g) % 24));
            sent[g]++;
          end
        end
      end
      for (int g = 0; g < 4; g++) begin
        while (model.queue_grants[g] == 0 || model.last_empty_at[g] >= model.grant_time[g][$]) begin
          @(negedge clk);
        end
        anchor_episode(g);
      end
    join
    wait_drained(5000);
    log_ids = 0;
    for (int g = 0; g < 4; g++) begin
      close_episode(g);
    end
    for (int g = 0; g < 4; g++) begin
      grid_check(g, latency_period[g], offset, count, anchors, lost);
      checked += count;
      if (offset > worst) begin
        worst = offset;
      end
      note($sformatf("queue %0d: %0d uncontended IDs after %0d clean and %0d contended activations", g, count,
                     anchors, lost));
    end
    check_queues(0, 4, 1);

    // Every group alone, so that each group's slice of the wheel is timed
    note($sformatf("activations of each of the %0d groups alone", GROUPS));
    for (int g = 0; g < GROUPS; g++) begin
      set_period(g, spread_period(g));
    end
    configure_queues(100, GROUPS, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 0, GROUPS);
    confirm_writes();
    for (int g = 0; g < GROUPS; g++) begin
      activate_alone(100 + g, longint'(spread_period(g)), 6, worst, checked);
    end
    note($sformatf("%0d uncontended IDs on the due grid, latest %0d cycles behind the activation's", checked, worst));
    if (checked < 200) begin
      fail($sformatf("only %0d uncontended IDs", checked));
    end
    check_queues(100, GROUPS, 1);

    // Report the worst due-to-output latency, from the pins and the probe
    if (due_timing) begin
      for (int latency = 0; latency < 32; latency++) begin
        if (latency_count[latency] != 0) begin
          note($sformatf("  wheel probe: %0d decisions took %0d cycles", latency_count[latency], latency));
        end
      end
    end else begin
      note("no wheel probe in this bench, so the latency is timed from the pins alone");
    end
    close_all_episodes();
    report_pin_latency();
  endtask

  // Stall the scheduler past 40,000 cycles
  task automatic run_backpressure();
    int visit;
    longint start;
    longint flood_start;
    longint filled;
    longint burst_ids;
    bit ready_fell;
    watchdog_cycles = 300000;
    power_up();
    note($sformatf("configuring %0d groups and 280 queues", GROUPS));
    for (int g = 0; g < GROUPS; g++) begin
      set_period(g, 100);
    end
    configure_queues(0, 280, 1, longint'(2 * ONE_BYTE_PER_CYCLE), 8000, 0, GROUPS);
    confirm_writes();
    answer_min = 0;
    answer_max = 4;

    // Stall the scheduler and flood the notification port
    note("scheduler stalled, 560 notifications back to back");
    ready_mode = 2;
    for (int q = 0; q < 280; q++) begin
      enqueue(q, 200 + q);
    end
    for (int q = 0; q < 280; q++) begin
      enqueue(q, 300 + q);
    end
    // The engine takes at most one notification a slot, so when notify_ready
    // first falls the FIFO holds at least the transferred count less one
    // per 3 cycles. A 256-entry FIFO must be three quarters full by then.
    ready_fell = 0;
    start = cycle;
    flood_start = accepted;
    while (notes.size() != 0 && cycle - start < 5000) begin
      @(negedge clk);
      if (notify_ready === 1'b0 && core_running && !ready_fell) begin
        ready_fell = 1;
        filled = (accepted - flood_start) - (cycle - start) / 3 - 1;
        note($sformatf("notify_ready fell with at least %0d notifications in the FIFO", filled));
        if (filled < 192) begin
          fail($sformatf("notify_ready fell with only %0d notifications in a 256-entry FIFO", filled));
        end
      end
    end
    if (!ready_fell) begin
      fail("notify_ready never fell with 560 notifications offered back to back");
    end

    // Hold the stall past 40,000 cycles; due times must not wrap
    note("holding the stall for 41,000 cycles");
    wait_cycles(41000 - (cycle - start));
    if (!eligible_valid) begin
      fail("no ID waiting after the stall");
    end

    // The FIFO must release a full load of IDs back to back
    ready_mode = 0;
    burst_ids = ids;
    wait_cycles(260);
    burst_ids = ids - burst_ids;
    note($sformatf("%0d IDs in the 260 cycles after the stall", burst_ids));
    if (burst_ids < 248) begin
      fail($sformatf("only %0d IDs released after the stall, the FIFO should hold 248 or more", burst_ids));
    end

    // Every queue still holds a packet: the wheel must reach them all. A
    // round of all groups at one per slot takes 3 cycles a group, a ring
    // holds up to 280 / GROUPS queues, and all due times are about 16,384
    // cycles late, so twice those rounds plus the 280 answers ahead in the
    // notification FIFO bound it.
    visit = 3 * GROUPS * ((280 + GROUPS - 1) / GROUPS);
    model.start_liveness(cycle, 2 * (longint'(visit) + 3 * 280));
    wait_drained(20000);
    model.stop_liveness();
    check_queues(0, 280, 7);
    check_status();

    // Hold an ID at the pins, then flush its queue so that no group stays
    // active and the engine goes idle. The ID must still leave exactly once.
    note("ID held at the pins while the engine goes idle");
    ready_mode = 2;
    enqueue(0, 64);
    wait_id(0, 2000);
    flushed_under_id[0] = 1;
    flush(0, 64);
    packets[0].delete();
    wait_settled(3000);
    wait_cycles(2000);
    burst_ids = ids;
    ready_mode = 0;
    wait_cycles(200);
    if (ids - burst_ids != 1 || eligible_valid !== 1'b0) begin
      fail($sformatf("%0d transfers of the held ID, eligible_valid %b after them", ids - burst_ids, eligible_valid));
    end
    wait_settled(3000);
    check_queues(0, 1, 1);
    check_status();
  endtask

  // Apply each reset alone in traffic

  // Offer packets to queues 0 to traffic_span - 1
  int traffic_span;

  task automatic offer_traffic(input longint length);
    longint stop;
    stop = cycle + length;
    while (cycle < stop) begin
      wait_cycles(longint'($urandom_range(10, 2)));
      enqueue(int'($urandom_range(traffic_span - 1)), int'($urandom_range(1518, 64)));
    end
  endtask

  task automatic check_profiles(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      read_check(rate_address(first + i));
      read_check(shape_address(first + i));
    end
    for (int g = 0; g < 8; g++) begin
      read_check(period_address(g));
    end
  endtask

  task automatic run_resets();
    logic [63:0] captured;
    logic [31:0] data;
    logic [31:0] previous_period;
    int held_sent;
    int held_dropped;
    watchdog_cycles = 300000;
    power_up();
    for (int g = 0; g < 8; g++) begin
      set_period(g, 40 + 7 * g);
    end
    configure_queues(0, 32, 1, longint'(2 * ONE_BYTE_PER_CYCLE), 6000, 0, 8);
    confirm_writes();
    ready_mode = 1;
    ready_percent = 80;
    answer_min = 0;
    answer_max = 10;
    model.start_liveness(cycle, 6000);
    traffic_span = 32;

    // TAP reset alone
    note("trst_n alone in traffic");
    fork
      offer_traffic(6000);
      begin
        wait_cycles(1500);
        tap.pin_reset();
        tap.shift_dr(64'h0, 32, captured);
        if (captured[31:0] !== IDCODE) begin
          fail($sformatf("IDCODE %h after trst_n", captured[31:0]));
        end
      end
    join

    // Ring reset alone: in the middle of a frame, then with a request open
    note("ring_rst_n alone in traffic");
    fork
      offer_traffic(6000);
      begin
        ring.ring_reset(2);
        read_check(period_address(3));
        ring.write_register(period_address(4), 32'd61);
        ring.ring_reset(0);
        model.write_register(period_address(4), 32'd61, cycle);
        read_check(period_address(4));
        check_profiles(0, 8);
      end
    join

    // Core reset alone, three times at random phases. Queues 16 to 31 get
    // no packets after the reset, so their held packets can be dequeued.
    for (int round = 0; round < 3; round++) begin
      note($sformatf("rst_n alone in traffic, round %0d", round));
      write_register(REG_STATUS, 32'h6);
      traffic_span = 32;
      fork
        offer_traffic(4000);
        begin
          wait_cycles(longint'($urandom_range(2500, 1500)));
          ring.read_register(period_address(5), previous_period);
          ring.write_register(period_address(5), 32'(50 + round));
          traffic_span = 16;
          core_reset(int'($urandom_range(40, 3)));
          read_check(REG_STATUS);
        end
      join
      ring.read_register(period_address(5), data);
      if (data !== previous_period && data !== 32'(50 + round)) begin
        fail($sformatf("PERIOD(5) reads %0d after a write met a core reset", data));
      end
      model.write_register(period_address(5), data, cycle);
      wait_running(700);

      // Dequeue the packets the buffer manager held across the reset
      release_held(held_sent, held_dropped);
      note($sformatf("%0d held packets dequeued after the reset, %0d of busy queues dropped", held_sent,
                     held_dropped));
      ready_mode = 0;
      wait_drained(30000);
      if (held_sent == 0 || !model.underflow) begin
        fail("no held packet was dequeued into an empty queue after the reset");
      end
      check_status();
      check_profiles(0, 32);
      check_queues(16, 16, 1);
      ready_mode = 1;
    end

    // Traffic after the last reset, then drain
    traffic_span = 32;
    offer_traffic(4000);
    ready_mode = 0;
    wait_drained(30000);
    check_queues(0, 32, 1);
    check_status();
    write_register(REG_STATUS, 32'h6);
    check_status();
  endtask

  // Exercise ring frames and registers
  task automatic run_ring_config();
    logic [15:0] words [4];
    logic [15:0] header;
    logic [31:0] data;
    logic [31:0] again;
    bit read_busy;
    bit fetch_busy;
    int busy_seen;
    watchdog_cycles = 200000;
    power_up();

    note("identity, status and unmapped addresses");
    read_check(REG_VERSION);
    read_check(REG_STATUS);
    read_check(period_address(GROUPS));
    read_check(16'h0440);
    read_check(16'h1002);
    read_check(16'h0C00);
    read_check(16'hFFFF);
    read_check(REG_DUE_BASE + 16'(GROUPS));
    read_check(16'h0640);
    write_register(16'h1002, 32'hFFFF_FFFF);
    write_register(REG_VERSION, 32'h0);
    write_register(16'h0440, 32'd100);
    write_register(period_address(GROUPS), 32'd100);
    read_check(REG_VERSION);
    read_check(16'h1002);
    read_check(16'h0440);
    read_check(period_address(GROUPS));

    note("profiles and the shared staged rate");
    for (int g = 0; g < 4; g++) begin
      set_period(g, 8 + 5461 * g);
    end
    set_period(GROUPS - 1, 16383);
    write_register(rate_address(5), 32'h00AB_CDEF);
    write_register(shape_address(5), 32'h0002_1234);
    read_check(rate_address(5));
    read_check(shape_address(5));
    write_register(rate_address(5), 32'h0012_3456);
    read_check(rate_address(5));
    write_register(rate_address(7), 32'hFF76_5432);
    write_register(shape_address(5), 32'hFFC3_0100);
    write_register(shape_address(9), 32'h0001_0200);
    confirm_writes();
    for (int q = 5; q < 10; q += 2) begin
      read_check(rate_address(q));
      read_check(shape_address(q));
    end
    for (int g = 0; g < 4; g++) begin
      read_check(period_address(g));
    end
    read_check(period_address(GROUPS - 1));

    note("sticky status bits");
    write_register(period_address(2), 32'd7);
    read_check(period_address(2));
    read_check(REG_STATUS);
    write_register(period_address(2), 32'hFFFF_C010);
    read_check(period_address(2));
    write_register(REG_STATUS, 32'h0000_0001);
    read_check(REG_STATUS);
    write_register(REG_STATUS, 32'h0000_0004);
    read_check(REG_STATUS);
    if (GROUPS < 64) begin
      write_register(rate_address(9), 32'h0000_0777);
      write_register(shape_address(9), {10'b0, 6'(GROUPS), 16'h0300});
      read_check(REG_STATUS);
      read_check(rate_address(9));
      read_check(shape_address(9));
      write_register(REG_STATUS, 32'h0000_0004);
      read_check(REG_STATUS);
    end
    flush(40, 100);
    wait_settled(3000);
    read_check(REG_STATUS);
    write_register(REG_STATUS, 32'h0000_0002);
    read_check(REG_STATUS);

    note("backlog and credit registers");
    configure_queues(20, 4, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 0, 1);
    ready_mode = 2;
    enqueue(20, 1000);
    enqueue(20, 0);
    enqueue(21, 16383);
    enqueue(21, 16383);
    enqueue(22, 1);
    write_register(backlog_address(21), 32'h0);
    wait_settled(3000);
    check_queues(20, 4, 1);
    ready_mode = 0;
    answer_min = 2;
    answer_max = 2;
    wait_drained(5000);
    check_queues(20, 4, 1);

    // Queues with rate 0 get no refill, so their credit is exact. Each
    // dequeue subtracts its length and the sum saturates at -2^30, while bit
    // 31 follows the grant outstanding rules and not the sign.
    note("credit debits, saturation and grant outstanding");
    configure_queues(60, 3, 1, 0, 0, 0, 1);
    flush(60, 1000);
    wait_settled(3000);
    expect_credit(60, 1'b1, -1000);
    for (int i = 0; i < 5; i++) begin
      flush(60, 16383);
    end
    wait_settled(3000);
    read_register(credit_address(60), data);
    if (data !== 32'hC000_0000) begin
      fail($sformatf("CREDIT(60) %h after debits past -2^30, expected c0000000", data));
    end

    // Set by the ID, cleared by a dequeue that leaves backlog, set by one
    // that empties the queue, cleared by the enqueue that refills it
    enqueue(61, 1000);
    enqueue(61, 1000);
    wait_settled(3000);
    if (model.queue_grants[61] != 1) begin
      fail($sformatf("%0d IDs for queue 61 with rate 0, expected 1", model.queue_grants[61]));
    end
    expect_credit(61, 1'b0, -1000);
    flush(61, 1000);
    wait_settled(3000);
    expect_credit(61, 1'b1, -2000);
    enqueue(61, 500);
    wait_settled(3000);
    expect_credit(61, 1'b0, -2000);
    flush(61, 500);
    wait_settled(3000);
    expect_credit(61, 1'b1, -2500);
    packets[61].delete();

    // Keep the bit through an enqueue while the ID waits at the pins
    ready_mode = 2;
    enqueue(62, 700);
    wait_id(62, 2000);
    enqueue(62, 300);
    wait_settled(3000);
    expect_credit(62, 1'b1, 0);
    ready_mode = 0;
    wait_settled(3000);
    expect_credit(62, 1'b0, -700);
    flush(62, 300);
    wait_settled(3000);
    expect_credit(62, 1'b1, -1000);
    packets[62].delete();
    write_register(REG_STATUS, 32'h2);

    note("hop counts, served frames and no-operation frames");
    for (int hop = 1; hop < 64; hop += 9) begin
      ring.send_frame(RING_OP_WRITE, hop, period_address(1), 32'd999, 0, header, data);
    end
    ring.send_words({RING_OP_WRITE, 1'b1, 1'b0, 6'd0, 6'd0}, period_address(1), 32'd998, 2, words);
    if (words[0][RING_BUSY]) begin
      fail("a frame already served came back busy");
    end
    ring.send_frame(RING_OP_NONE, 0, period_address(1), 32'd997, 1, header, data);
    if (!header[RING_SERVED]) begin
      fail("no-operation frame came back without served");
    end
    read_check(period_address(1));

    note("frames with gaps between words");
    for (int i = 0; i < 6; i++) begin
      ring.send_frame(RING_OP_WRITE, 0, period_address(10 + i), 32'(20 + i), 3, header, data);
      while (header[RING_BUSY]) begin
        ring.send_frame(RING_OP_WRITE, 0, period_address(10 + i), 32'(20 + i), 3, header, data);
      end
      model.write_register(period_address(10 + i), 32'(20 + i), cycle);
    end
    for (int i = 0; i < 6; i++) begin
      read_check(period_address(10 + i));
    end

    note("read and fetch back to back, repeated fetch");
    busy_seen = 0;
    for (int i = 0; i < 4; i++) begin
      ring.read_then_fetch(period_address(i), read_busy, fetch_busy);
      if (!read_busy && fetch_busy) begin
        busy_seen++;
      end
      wait_cycles(100);
    end
    if (busy_seen == 0) begin
      fail("a fetch sent right behind its read never came back busy");
    end
    ring.read_register(period_address(3), data);
    ring.send_frame(RING_OP_FETCH, 0, 16'h0, 32'h0, 0, header, again);
    if (header[RING_BUSY] || again !== data) begin
      fail($sformatf("repeated fetch gave %h busy %b, first gave %h", again, header[RING_BUSY], data));
    end

    // Writes of each kind leave the read-data register alone
    note("fetches after writes");
    write_register(rate_address(5), 32'(model.rate[5]));
    fetch_again(data, "RATE");
    write_register(shape_address(5), {10'b0, 6'(model.group[5]), 16'(model.burst[5])});
    fetch_again(data, "SHAPE");
    write_register(period_address(2), 32'(model.period[2]));
    fetch_again(data, "PERIOD");
    write_register(REG_STATUS, 32'h0);
    fetch_again(data, "STATUS");

    note("frames while the core is in reset and initialising");
    fork
      core_reset(30);
      begin
        wait_cycles(10);
        for (int i = 0; i < 5; i++) begin
          ring.send_frame(i % 2 == 0 ? RING_OP_READ : RING_OP_WRITE, 0, period_address(1), 32'd77, 0, header,
                          data);
          if (!header[RING_BUSY]) begin
            fail("frame served while the core is in reset or initialising");
          end
        end
      end
    join
    wait_running(700);
    read_check(REG_STATUS);
    read_check(period_address(1));
    read_check(rate_address(5));
    write_register(shape_address(11), 32'h0000_0300);
    read_check(rate_address(11));
    read_check(shape_address(11));
    note($sformatf("%0d frames served, %0d busy", ring.frames, ring.busy_frames));
  endtask

  // Fetch again and compare with the last read. The fetch is busy while
  // the write is still open in the crossing.
  task automatic fetch_again(input logic [31:0] expected, input string after);
    logic [15:0] header;
    logic [31:0] data;
    int attempt;
    header = 16'h0;
    header[RING_BUSY] = 1'b1;
    for (attempt = 0; attempt < 100 && header[RING_BUSY]; attempt++) begin
      ring.send_frame(RING_OP_FETCH, 0, 16'h0, 32'h0, 0, header, data);
    end
    if (header[RING_BUSY] || data !== expected) begin
      fail($sformatf("fetch after a %s write gave %h busy %b, the read gave %h", after, data, header[RING_BUSY],
                     expected));
    end
  endtask

  // Drive the TAP, scan mode and MBIST
  task automatic mbist_status(output logic [11:0] status);
    logic [3:0] captured_ir;
    logic [63:0] captured;
    tap.shift_ir(IR_MBIST_STATUS, captured_ir);
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("instruction capture %b", captured_ir));
    end
    tap.shift_dr(64'h0, 12, captured);
    status = captured[11:0];
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [3:0] captured_ir;
    logic [63:0] captured;
    tap.shift_ir(code, captured_ir);
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("instruction capture %b", captured_ir));
    end
    tap.shift_dr(64'h00A5, 9, captured);
    if (captured[8:0] !== 9'h14A) begin
      fail($sformatf("instruction %b: bypass gave %h", code, captured[8:0]));
    end
  endtask

  // A run is 2 ports x 2 backgrounds x 10 operations x 512 addresses at one
  // operation a cycle. The allowance covers the read pipeline and the start
  // crossing, and the status reaches the TAP up to 4 tck cycles late.
  localparam longint MBIST_OPERATIONS = 2 * 2 * 10 * 512;
  localparam longint MBIST_ALLOWANCE = 64;
  localparam real MBIST_STATUS_LAG_NS = 200.0;

  // Assert rst_n with MBIST_RUN still current. The release must neither
  // start a new run, which would hold the core again and set done about
  // 20,500 cycles later, nor keep the hold of the aborted one.
  task automatic abort_by_core_reset();
    longint quiet_until;
    longint ids_before;
    core_reset(10);
    wait_running(700);
    if (!core_running) begin
      return;
    end

    // Configure again, since the March has overwritten the tables
    note("core out of reset with MBIST_RUN current, configuring and sending traffic");
    for (int g = 0; g < 2; g++) begin
      set_period(g, 30);
    end
    configure_queues(0, 4, 1, longint'(ONE_BYTE_PER_CYCLE), 4000, 0, 2);
    confirm_writes();
    check_status();
    ids_before = ids;
    for (int q = 0; q < 4; q++) begin
      enqueue(q, 200 + q);
    end
    wait_drained(3000);
    if (ids - ids_before != 4) begin
      fail($sformatf("%0d IDs for 4 packets after the abort by rst_n", ids - ids_before));
    end
    check_queues(0, 4, 1);

    // Keep traffic going past the end of a run started at the release
    quiet_until = release_cycle + MBIST_OPERATIONS + MBIST_ALLOWANCE + 500;
    note($sformatf("traffic until cycle %0d, past the end of any run started at the release", quiet_until));
    while (cycle < quiet_until) begin
      enqueue(int'($urandom_range(3)), int'($urandom_range(1500, 64)));
      wait_cycles(1500);
    end
    wait_drained(3000);
    check_queues(0, 4, 1);
    check_status();
  endtask

  // Abort by trst_n (1), by Test-Logic-Reset through TMS (2) or by rst_n
  // with MBIST_RUN still current (3), or run to the end (0)
  task automatic run_mbist(input int abort_by);
    logic [15:0] header;
    logic [31:0] data;
    logic [3:0] captured_ir;
    logic [63:0] captured;
    logic [11:0] status;
    realtime started;
    realtime shortest;
    realtime limit;
    realtime last_clear;
    realtime done_at;
    bit done;
    tap.shift_ir(IR_MBIST_RUN, captured_ir);
    started = tap.update_ir_time;
    model.forget_tables();
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("instruction capture %b", captured_ir));
    end
    enter_hold();
    shortest = started + real'(MBIST_OPERATIONS) * period_ns * 1ns;
    limit = started + real'(MBIST_OPERATIONS + MBIST_ALLOWANCE) * period_ns * 1ns + MBIST_STATUS_LAG_NS * 1ns;
    if (abort_by != 0) begin
      wait_cycles(3000);
      case (abort_by)
        1: begin
          tap.pin_reset();
          wait_cycles(21000);
        end
        2: begin
          tap.tms_reset();
          wait_cycles(21000);
        end
        default: abort_by_core_reset();
      endcase
      mbist_status(status);
      note($sformatf("MBIST status %h after the abort", status));
      if (status !== 12'h000) begin
        fail($sformatf("MBIST status %h after an abort", status));
      end
      return;
    end

    // The held core answers frames busy; a second start must be ignored
    wait_cycles(2000);
    ring.send_frame(RING_OP_READ, 0, REG_VERSION, 32'h0, 0, header, data);
    if (!header[RING_BUSY]) begin
      fail("read frame served during MBIST");
    end
    wait_cycles(2000);
    tap.shift_ir(IR_MBIST_RUN, captured_ir);
    mbist_status(status);
    if (status !== 12'h000) begin
      fail($sformatf("MBIST status %h %0.0f ns after the start, expected 000 while running", status,
                     ($realtime - started) / 1ns));
    end

    // Poll the done bit alone, 5 tck cycles a poll. The last capture that
    // still reads 0 bounds the end of the run from below, the first that
    // reads 1 from above.
    last_clear = tap.capture_time;
    done_at = 0;
    done = 0;
    while (!done && $realtime < started + 2 * (limit - started)) begin
      tap.shift_dr(64'h0, 1, captured);
      if (captured[0] === 1'b1) begin
        done = 1;
        done_at = tap.capture_time;
      end else begin
        last_clear = tap.capture_time;
      end
    end
    if (!done) begin
      fail($sformatf("MBIST not done %0.0f ns after the start", ($realtime - started) / 1ns));
    end else begin
      note($sformatf("MBIST done between %0.0f and %0.0f ns after the start, %0.0f to %0.0f cycles",
                     (last_clear - started) / 1ns, (done_at - started) / 1ns,
                     (last_clear - started) / (period_ns * 1ns), (done_at - started) / (period_ns * 1ns)));
      if (last_clear > limit) begin
        fail($sformatf("MBIST still running %0.0f ns after the start, limit %0.0f ns", (last_clear - started) / 1ns,
                       (limit - started) / 1ns));
      end
      if (done_at < shortest) begin
        fail($sformatf("MBIST done %0.0f ns after the start, faster than %0d operations", (done_at - started) / 1ns,
                       MBIST_OPERATIONS));
      end
    end
    mbist_status(status);
    if (status !== 12'h001) begin
      fail($sformatf("MBIST status %h, expected done and no failure", status));
    end
  endtask

  // Run MBIST with stuck read bits planted behind single macro ports
  task automatic mbist_faults();
    logic [3:0] captured_ir;
    logic [11:0] status;
    logic [11:0] expected_status;
    note("MBIST with read bits stuck behind L2 port A, C1 port B and D");
    hogfish_probe::plant_fault(hogfish_probe::MACRO_L2, 0, 3, 1'b1);
    hogfish_probe::plant_fault(hogfish_probe::MACRO_C1, 1, 17, 1'b0);
    hogfish_probe::plant_fault(hogfish_probe::MACRO_D, 0, 40, 1'b1);
    tap.shift_ir(IR_MBIST_RUN, captured_ir);
    model.forget_tables();
    enter_hold();
    wait_cycles(MBIST_OPERATIONS + MBIST_ALLOWANCE + 2000);
    mbist_status(status);
    hogfish_probe::clear_faults();
    expected_status = 12'h003;
    expected_status[2 + hogfish_probe::MACRO_L2] = 1'b1;
    expected_status[2 + hogfish_probe::MACRO_C1] = 1'b1;
    expected_status[2 + hogfish_probe::MACRO_D] = 1'b1;
    note($sformatf("MBIST status %h with the faults planted", status));
    if (status !== expected_status) begin
      fail($sformatf("MBIST status %h with faults behind L2 port A, C1 port B and D, expected %h", status,
                     expected_status));
    end
    core_reset(10);
    wait_running(700);
  endtask

  task automatic run_tap_mbist();
    logic [3:0] captured_ir;
    logic [63:0] captured;
    logic [11:0] status;
    watchdog_cycles = 200000;
    power_up();
    for (int g = 0; g < 2; g++) begin
      set_period(g, 30);
    end
    configure_queues(0, 4, 1, longint'(ONE_BYTE_PER_CYCLE), 4000, 0, 2);
    confirm_writes();
    ready_mode = 0;

    note("IDCODE after reset, instruction capture, BYPASS");
    tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %h", captured[31:0]));
    end
    tap.shift_ir(IR_IDCODE, captured_ir);
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("instruction capture %b", captured_ir));
    end
    tap.shift_dr(64'hFFFF_FFFF_0000_0000, 64, captured);
    if (captured[31:0] !== IDCODE || captured[63:32] !== 32'h0) begin
      fail($sformatf("IDCODE register shifted out %h", captured));
    end
    check_bypass(IR_BYPASS);
    check_bypass(4'b0000);
    check_bypass(4'b0101);
    check_bypass(4'b1100);
    tap.tms_reset();
    tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %h after Test-Logic-Reset by TMS", captured[31:0]));
    end

    // Reset by trst_n alone from Shift-DR with BYPASS current. TMS stays low
    // throughout, so only the pin can bring back Test-Logic-Reset and IDCODE.
    note("trst_n alone with TMS low, from Shift-DR with BYPASS current");
    check_bypass(IR_BYPASS);
    tap.enter_shift_dr();
    tap.idle(4);
    if (tdo_enable !== 1'b1) begin
      fail($sformatf("tdo_enable %b in Shift-DR before trst_n", tdo_enable));
    end
    tap.assert_trst_alone();
    for (int i = 0; i < 3; i++) begin
      @(negedge tck);
      if (tdo_enable !== 1'b0) begin
        fail($sformatf("tdo_enable %b with trst_n low and TMS low", tdo_enable));
      end
    end
    tap.release_trst();
    tap.idle(3);
    tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %h after trst_n alone with TMS low", captured[31:0]));
    end

    // Pauses in both shift paths, and updates with nothing shifted
    note("pauses and empty shifts");
    check_bypass(IR_BYPASS);
    tap.shift_paused(1, 64'(IR_IDCODE), 4, 2, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("instruction capture %b across a pause", captured[3:0]));
    end
    tap.shift_paused(0, 64'hFFFF_FFFF_0000_0000, 64, 13, captured);
    if (captured[31:0] !== IDCODE || captured[63:32] !== 32'h0) begin
      fail($sformatf("IDCODE register shifted out %h across a pause", captured));
    end
    check_bypass(IR_BYPASS);
    tap.capture_update(1);
    tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %h after loading the captured instruction", captured[31:0]));
    end
    tap.capture_update(0);
    tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %h after an update with nothing shifted", captured[31:0]));
    end
    mbist_status(status);
    if (status !== 12'h000) begin
      fail($sformatf("MBIST status %h before any run", status));
    end

    // Scan mode, entered with both resets low
    note("R7: scan mode entered and left through the TAP");
    enqueue(0, 500);
    wait_drained(2000);
    rst_n = 0;
    core_running = 0;
    rst_low_cycles = 0;
    model.reset_core(cycle);
    ring.ring_reset_hold(1);
    wait_cycles(10);
    tap.shift_ir(IR_SCAN_MODE, captured_ir);
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("instruction capture %b", captured_ir));
    end

    // Shift random patterns; no output is defined until scan mode ends
    hold_active = 1;
    hold_grace_until = FAR_FUTURE;
    ring.scan_active = 1;
    rst_n = 1;
    ring.ring_reset_hold(0);
    scan_en = 1;
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      scan_in = 8'($urandom());
    end
    scan_en = 0;
    wait_cycles(20);

    // Leave scan mode: core and ring node stay held
    tap.shift_ir(IR_BYPASS, captured_ir);
    hold_grace_until = cycle + 24;
    wait_cycles(24);
    ring.scan_active = 0;
    node_held = 1;
    wait_cycles(1000);
    tap.pin_reset();
    wait_cycles(1000);
    note("core and ring node held after scan mode and a TAP reset");
    core_reset(10);
    ring.ring_reset(0);
    node_held = 0;
    wait_running(700);
    check_profiles(0, 4);
    enqueue(1, 300);
    wait_drained(3000);
    check_queues(0, 4, 1);

    // MBIST aborted by trst_n, then a full run
    note("MBIST aborted by trst_n");
    run_mbist(1);
    wait_cycles(200);
    core_reset(10);
    wait_running(700);
    note("MBIST aborted by Test-Logic-Reset");
    run_mbist(2);
    wait_cycles(200);
    core_reset(10);
    wait_running(700);
    note("MBIST aborted by rst_n with MBIST_RUN current");
    run_mbist(3);
    note("MBIST run to the end");
    run_mbist(0);
    wait_cycles(100);
    core_reset(10);
    wait_running(700);
    mbist_status(status);
    if (status !== 12'h000) begin
      fail($sformatf("MBIST status %h after a core reset", status));
    end

    // A run starts only at the Update-IR, so MBIST_RUN left current past the
    // end of a run must not start another, which would clear the done bit
    note("MBIST with its instruction left current");
    tap.shift_ir(IR_MBIST_RUN, captured_ir);
    model.forget_tables();
    enter_hold();
    wait_cycles(MBIST_OPERATIONS + MBIST_ALLOWANCE + 2000);
    mbist_status(status);
    if (status !== 12'h001) begin
      fail($sformatf("MBIST status %h after the run with MBIST_RUN left current", status));
    end
    core_reset(10);
    wait_running(700);

    // Plant a stuck read bit behind one port of three macros: port A of L2,
    // port B of C1 and the single port of D. MBIST must flag exactly those.
    if (!hogfish_probe::macro_seen[hogfish_probe::MACRO_L2]) begin
      note("no probes in the macro models of this bench, so no MBIST run with faults");
    end else begin
      mbist_faults();
    end

    // Tables are undefined after MBIST: configure again and run traffic
    for (int g = 0; g < 2; g++) begin
      set_period(g, 30);
    end
    configure_queues(0, 4, 1, longint'(ONE_BYTE_PER_CYCLE), 4000, 0, 2);
    confirm_writes();
    for (int q = 0; q < 4; q++) begin
      enqueue(q, 100 + q);
    end
    wait_drained(3000);
    check_queues(0, 4, 1);
    check_status();
  endtask

  // Aim ring operations and debits at decisions
  longint hazard_period [4] = '{23, 25, 26, 28};

  // Keep two queues at a few packets each
  task automatic top_up(input int first, input int second, input int depth);
    while (packets[first].size() < depth) begin
      enqueue(first, 256);
    end
    while (packets[second].size() < depth) begin
      enqueue(second, 256);
    end
  endtask

  task automatic run_ring_hazards();
    longint last;
    longint start;
    watchdog_cycles = 300000;
    power_up();
    for (int g = 0; g < 4; g++) begin
      set_period(g, int'(hazard_period[g]));
    end
    set_period(10, 8);
    set_period(11, 8);
    configure_queues(0, 4, 1, longint'(ONE_BYTE_PER_CYCLE / 2), 512, 0, 4);
    configure_queues(16, 4, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 10, 1);
    configure_queues(20, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 11, 1);
    confirm_writes();
    ready_mode = 0;

    // R2: one queue per group at half a byte a cycle, kept backlogged, with
    // the dequeue for each ID sent 0 to 15 cycles after it. Each ID comes
    // every 130 cycles or so while its group is decided every 23 to 28, so
    // debits land in the slot of a decision, next to one, or between.
    //
    // Lower-bound slack: decisions of a queue are at most D = 28 + 3 x 4 = 40
    // cycles apart; an ID reaches the pins within 14 + 9 cycles of its
    // decision, its dequeue is sent within 15 and processed within about
    // 40 more, so T = 100 bounds decision to debit. The slack is
    // 2 x D + 3 x T = 380 cycles. A burst of 512 bytes is above the credit
    // that can build up in 2 x (D + T) = 280 cycles plus a packet, so the
    // clamp never acts once the queue is busy.
    note("R2: debits against decisions of the same queue");
    answer_min = 0;
    answer_max = 15;
    model.floor_slack = 380;
    model.floor_packet = 80;
    for (int q = 0; q < 4; q++) begin
      model.floor_check[q] = 1;
      for (int k = 0; k < 20; k++) begin
        enqueue(q, int'($urandom_range(80, 64)));
      end
    end
    model.start_liveness(cycle, 2000);
    for (int step = 0; step < 24; step++) begin
      wait_cycles(1000);
      for (int q = 0; q < 4; q++) begin
        while (packets[q].size() < 12) begin
          enqueue(q, int'($urandom_range(80, 64)));
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      note($sformatf("queue %0d: %0d bytes in %0d IDs", q, model.granted_bytes[q], model.queue_grants[q]));
      model.floor_check[q] = 0;
    end
    wait_drained(20000);

    // R1: links and unlinks aimed at a group decided every 8 cycles. Queues
    // 16 and 17 stay backlogged; queue 18 is linked at each offset from the
    // last ID, and its single packet unlinks it again after its ID.
    note("R1: links and unlinks at every phase of a busy group");
    answer_min = 0;
    answer_max = 0;
    top_up(16, 17, 6);
    wait_cycles(500);
    for (int offset = 0; offset < 48; offset++) begin
      top_up(16, 17, 6);
      last = last_id_cycle;
      start = cycle;
      while (last_id_cycle == last && cycle - start < 2000) begin
        @(negedge clk);
      end
      wait_cycles(longint'(offset) % 64'd12);
      enqueue(18, 64);
      answer_max = offset % 9;
      start = cycle;
      while ((packets[18].size() != 0 || model.answer_pending[18]) && cycle - start < 2000) begin
        @(negedge clk);
      end
      if (cycle - start >= 2000) begin
        fail("queue 18 not served within 2,000 cycles of its link");
        break;
      end
      wait_cycles(longint'(offset) % 64'd5);
    end

    // Moves aimed at the busy group: queue 19 goes between groups 10 and 11
    // while it holds packets, so each move unlinks from or links into the
    // group under decision at whatever phase the ring crossing gives.
    note("R1: moves into and out of a busy group");
    answer_max = 3;
    for (int i = 0; i < 16; i++) begin
      top_up(16, 17, 6);
      top_up(19, 20, 6);
      move_queue(19, i % 2 == 0 ? 11 : 10);
      wait_cycles(longint'($urandom_range(60, 5)));
    end

    // Compare backlogs with the scheduler stopped, then drain
    model.stop_liveness();
    ready_mode = 2;
    wait_settled(5000);
    check_queues(16, 5, 1);
    ready_mode = 0;
    wait_drained(30000);
    check_queues(0, 4, 1);
    check_queues(16, 5, 1);
    check_status();

    ring_collisions();
  endtask

  // Send the held answer of a queue now
  task automatic release_answer(input int queue_id);
    notification_t item;
    for (int i = 0; i < answers.size(); i++) begin
      if (answers[i].queue_id == queue_id) begin
        item.is_dequeue = 1;
        item.queue_id = queue_id;
        item.length = answers[i].length;
        notes.push_back(item);
        answers.delete(i);
        return;
      end
    end
    fail($sformatf("no answer held for queue %0d", queue_id));
  endtask

  // Wait for the next ID of a queue
  task automatic wait_grant(input int queue_id, input longint limit);
    longint start;
    longint grants;
    start = cycle;
    grants = model.queue_grants[queue_id];
    while (model.queue_grants[queue_id] == grants && cycle - start < limit) begin
      @(negedge clk);
    end
    if (model.queue_grants[queue_id] == grants) begin
      fail($sformatf("no ID for queue %0d within %0d cycles", queue_id, limit));
    end
  endtask

  task automatic wait_answer_held(input int queue_id, input longint limit);
    longint start;
    start = cycle;
    while (!model.answer_pending[queue_id] && cycle - start < limit) begin
      @(negedge clk);
    end
    if (!model.answer_pending[queue_id]) begin
      fail($sformatf("no ID for queue %0d within %0d cycles", queue_id, limit));
    end
  endtask

  // Wait until queues hold nothing and their unlinks have executed
  task automatic wait_queues_empty(input int first, input int count, input longint limit);
    longint start;
    bit busy;
    start = cycle;
    do begin
      @(negedge clk);
      busy = notes.size() != 0;
      for (int q = first; q < first + count; q++) begin
        busy |= model.backlog[q] != 0 || model.answer_pending[q] || packets[q].size() != 0;
      end
    end while (busy && cycle - start < limit);
    if (busy) begin
      fail($sformatf("queues %0d to %0d not served and emptied within %0d cycles", first, first + count - 1, limit));
    end
    wait_cycles(60);
  endtask

  // Collide ring operations with the decisions of groups decided every 6
  // cycles, every second slot. Offsets from an ID of a busy queue move the
  // operations across both slots and all three cycles. A broken ring shows
  // as a queue that is never served again, an ID for a queue with no
  // backlog, or a queue that cannot be linked again.
  int last_queue [3] = '{28, 33, 35};

  task automatic ring_collisions();
    for (int g = 12; g < 15; g++) begin
      set_period(g, 6);
    end
    configure_queues(24, 4, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 12, 1);
    configure_queues(28, 2, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 13, 1);
    configure_queues(30, 3, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 14, 1);
    set_period(29, 6);
    set_period(41, 6);
    configure_queues(33, 2, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 29, 1);
    configure_queues(35, 2, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 41, 1);
    confirm_writes();
    answer_min = 0;
    answer_max = 0;
    model.start_liveness(cycle, 1500);

    // Two links into a ring of one queue under its decisions (rule 4)
    note("collisions: links of 31 and 32 into the ring of queue 30");
    for (int offset = 0; offset < 12; offset++) begin
      while (packets[30].size() < 4) begin
        enqueue(30, 64);
      end
      wait_grant(30, 500);
      wait_cycles(longint'(offset));
      enqueue(31, 64);
      enqueue(32, 64);
      wait_queues_empty(31, 2, 2000);
    end
    wait_queues_empty(30, 1, 2000);

    // Ring 24, 25, 26 with 24 kept busy. Unlink 25 alone, then link 27
    // (the served head in the slot of its decision, tail cancel), or unlink
    // 25 and its successor 26 in consecutive slots, then link 27 (rule 1).
    note("collisions: unlinks of 25 and 26 in the ring of queue 24, then a link of 27");
    answer_held[25] = 1;
    answer_held[26] = 1;
    enqueue(24, 64);
    wait_grant(24, 500);
    for (int offset = 0; offset < 36; offset++) begin
      while (packets[24].size() < 4) begin
        enqueue(24, 64);
      end
      enqueue(25, 64);
      enqueue(26, 64);
      wait_answer_held(25, 1000);
      wait_answer_held(26, 1000);
      wait_grant(24, 500);
      wait_cycles(longint'(offset % 18));
      release_answer(25);
      if (offset >= 18) begin
        release_answer(26);
      end
      enqueue(27, 64);
      if (offset < 18) begin
        wait_cycles(40);
        release_answer(26);
      end
      wait_queues_empty(25, 3, 2000);
    end
    answer_held[25] = 0;
    answer_held[26] = 0;
    wait_queues_empty(24, 1, 2000);

    // The last queue of a ring unlinked, then a link into the emptied ring
    // in the next slot, while the group is still a winner. Groups 13, 29
    // and 41 enter the last stage of the tournament as three different
    // candidates.
    foreach (last_queue[i]) begin
      note($sformatf("collisions: unlink of %0d, the last queue of its ring, then a link of %0d", last_queue[i],
                     last_queue[i] + 1));
      answer_held[last_queue[i]] = 1;
      for (int offset = 0; offset < 12; offset++) begin
        enqueue(last_queue[i], 64);
        wait_answer_held(last_queue[i], 1000);
        wait_cycles(20 + longint'(offset));
        release_answer(last_queue[i]);
        enqueue(last_queue[i] + 1, 64);
        wait_queues_empty(last_queue[i], 2, 2000);
      end
      answer_held[last_queue[i]] = 0;
    end
    model.stop_liveness();
    check_queues(24, 13, 1);
    check_status();
  endtask

  // Reactivate groups after long idle
  task automatic run_wrap();
    longint waited;
    longint offset;
    longint count;
    int anchors;
    int lost;
    watchdog_cycles = 300000;
    power_up();
    set_period(5, 1000);
    set_period(6, 16383);
    configure_queues(5, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 5, 1);
    configure_queues(6, 1, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 6, 1);
    confirm_writes();
    ready_mode = 0;
    answer_min = 0;
    answer_max = 0;

    // Queue 6 stays backlogged on a period of 16,383 cycles throughout
    log_ids = 1;
    for (int k = 0; k < 5; k++) begin
      enqueue(6, 100);
    end
    note("R4: reactivation after 33,000 idle cycles");
    first_id(5, "into an idle group", waited);
    wait_cycles(33000);
    first_id(5, "after 33,000 idle cycles", waited);
    note("R4: reactivation after 40,000 idle cycles");
    wait_cycles(40000);
    first_id(5, "after 40,000 idle cycles", waited);
    log_ids = 0;

    // Services of the 16,383-cycle group stay on their grid
    grid_check(6, 16383, offset, count, anchors, lost);
    note($sformatf("%0d uncontended IDs of the 16,383-cycle group after %0d clean and %0d contended activations",
                   count, anchors, lost));
    if (count < 3) begin
      fail($sformatf("period 16,383 group: only %0d uncontended IDs", count));
    end
    wait_drained(20000);
    check_queues(5, 2, 1);
  endtask

  // Empty a queue with every packet
  task automatic offer_line_rate(input int first, input int count, input longint length);
    longint stop;
    int next;
    int queue_id;
    stop = cycle + length;
    next = 0;
    while (cycle < stop) begin
      wait_cycles(8);
      for (int i = 0; i < count; i++) begin
        queue_id = first + (next + i) % count;
        if (packets[queue_id].size() == 0 && model.backlog[queue_id] == 0 && !model.answer_pending[queue_id]) begin
          enqueue(queue_id, 64);
          next = (next + i + 1) % count;
          break;
        end
      end
    end
  endtask

  task automatic run_one_group();
    longint start;
    longint operations;
    real rate;
    watchdog_cycles = 250000;
    power_up();
    for (int g = 0; g < GROUPS; g++) begin
      set_period(g, 8);
    end
    configure_queues(0, 128, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 0, GROUPS);
    confirm_writes();
    ready_mode = 0;
    answer_min = 0;
    answer_max = 0;

    // R3: line rate over every group; the notification port must never stall
    note($sformatf("R3: one 64-byte packet every 8 cycles over %0d groups", GROUPS));
    model.start_liveness(cycle, 2000);
    start = cycle;
    operations = model.links + model.unlinks;
    fork
      offer_line_rate(0, 128, 12000);
      begin
        wait_cycles(200);
        while (cycle < start + 12000) begin
          @(negedge clk);
          if (notify_ready !== 1'b1) begin
            fail("notify_ready fell at line rate with every packet emptying its queue");
            break;
          end
        end
      end
    join
    rate = real'(model.links + model.unlinks - operations) * 1000.0 / real'(cycle - start);
    note($sformatf("ring operations over %0d groups: %.1f per 1,000 cycles", GROUPS, rate));
    wait_drained(5000);
    model.stop_liveness();

    // Second review case 2: every queue in group 0
    note("case 2: 128 queues in one group at line rate");
    configure_queues(0, 128, 1, longint'(8 * ONE_BYTE_PER_CYCLE), 16000, 0, 1);
    confirm_writes();
    wait_cycles(500);
    start = cycle;
    operations = model.links + model.unlinks;
    fork
      offer_line_rate(0, 128, 12000);
      begin
        wait_cycles(200);
        while (cycle < start + 12000) begin
          @(negedge clk);
          if (notify_ready !== 1'b1) begin
            fail("notify_ready fell at line rate with every queue in group 0");
            break;
          end
        end
      end
    join
    rate = real'(model.links + model.unlinks - operations) * 1000.0 / real'(cycle - start);
    $display("FIGURE one_group_ops_per_kcycle %.1f", rate);
    if (rate < 248.0) begin
      fail($sformatf("%.1f ring operations per 1,000 cycles in one group, line rate needs 248", rate));
    end
    wait_drained(20000);
    check_queues(0, 128, 5);
    check_status();
  endtask

  // Check the macro ports, and that every probe found its place where the
  // probes are bound into the RTL
  task automatic check_probes();
    if (hogfish_probe::clashes != 0) begin
      fail($sformatf("%0d macro accesses read and wrote one port in one cycle, the first %s", hogfish_probe::clashes,
                     hogfish_probe::first_clash));
    end
    if (!hogfish_probe::wheel_seen) begin
      return;
    end
    for (int index = 0; index < hogfish_probe::MACRO_COUNT; index++) begin
      if (!hogfish_probe::macro_seen[index]) begin
        fail($sformatf("no probe on macro %s", hogfish_probe::macro_label(index)));
      end
    end
    if (!hogfish_probe::wheel_gate_seen || !hogfish_probe::engine_gate_seen) begin
      fail("no probe on the wheel or engine root gate");
    end
    note("probes watched every macro port, the wheel and both root gates");
  endtask

  // Select and run the test
  initial begin
    period_ns = 8.333;
    clk = 0;
    ring_clk = 0;
    tck = 0;
    rst_n = 0;
    notify_valid = 0;
    notify_dequeue = 0;
    notify_queue = 0;
    notify_length = 0;
    eligible_ready = 0;
    scan_en = 0;
    scan_in = 0;
    core_down = 1;
    node_held = 0;
    test_name = "";
    seed = 1;
    cycle = 0;
    watchdog_cycles = 400000;
    errors = 0;
    max_errors = 10;
    core_reset_seen = 0;
    core_running = 0;
    hold_active = 0;
    hold_grace_until = 0;
    rst_low_cycles = 0;
    release_cycle = 0;
    sweep_end_cycle = 0;
    late_sweep_reported = 0;
    rst_previous = 0;
    ready_mode = 0;
    ready_percent = 100;
    answer_min = 0;
    answer_max = 0;
    chunk_mode = 0;
    notify_percent = 100;
    check_ready_high = 0;
    last_accept_cycle = 0;
    accepted = 0;
    accepted_enqueues = 0;
    ids = 0;
    last_id_cycle = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_queue = 0;
    log_ids = 0;
    foreach (flushed_under_id[q]) begin
      flushed_under_id[q] = 0;
      enqueued_at[q] = 0;
    end
    gap_window = 0;
    gap_window_until = 0;
    gap_window_max = 0;
    gap_baseline_max = 0;
    gap_baseline = 0;
    due_timing = 0;
    pin_timing = 0;
    foreach (answer_held[q]) begin
      answer_held[q] = 0;
    end
    foreach (episode_open[g]) begin
      episode_open[g] = 0;
      anchor_taken[g] = 0;
    end
    timed_decisions = 0;
    worst_due_latency = -1;
    wheel_gate_cycles = 0;
    foreach (latency_count[latency]) begin
      latency_count[latency] = 0;
    end
    foreach (fell_due_at[g]) begin
      fell_due_at[g] = -1;
      last_due_cycle[g] = -1;
      due_before[g] = 0;
      active_before[g] = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    clk_half = period_ns * 0.5 * 1ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model = new(GROUPS);
    $display("hogfish_tb: test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    // Run each test in a process of its own, which the simulator compiles as
    // a separate function and much faster than one for all tests
    case (test_name)
      "workload": fork run_workload(); join
      "idle": fork run_idle(); join
      "random": fork run_random(); join
      "rate_change": fork run_rate_change(); join
      "latency": fork run_latency(); join
      "backpressure": fork run_backpressure(); join
      "resets": fork run_resets(); join
      "ring_config": fork run_ring_config(); join
      "tap_mbist": fork run_tap_mbist(); join
      "ring_hazards": fork run_ring_hazards(); join
      "wrap": fork run_wrap(); join
      "one_group": fork run_one_group(); join
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    check_probes();
    errors += ring.errors + tap.errors;
    note($sformatf("%0d enqueues, %0d notifications, %0d IDs, %0d ring frames", accepted_enqueues, accepted, ids,
                   ring.frames));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule

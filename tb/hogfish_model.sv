// Hogfish-SHP reference model
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */

package hogfish_model;

  import hogfish_pkg::*;

  // Ring frame words
  function automatic logic [15:0] ring_header(logic [1:0] op, int hop);
    logic [5:0] hop_field;
    hop_field = 6'(hop);
    return {op, 2'b00, hop_field, 6'b000000};
  endfunction

  function automatic logic [1:0] header_op(logic [15:0] header);
    return header[15:14];
  endfunction

  function automatic logic [5:0] header_hop(logic [15:0] header);
    return header[RING_HOP_LSB +: RING_HOP_BITS];
  endfunction

  // TAP controller
  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // Register addresses
  function automatic logic [15:0] rate_address(int queue_id);
    return REG_PROFILE_BASE + 16'(2 * queue_id);
  endfunction

  function automatic logic [15:0] shape_address(int queue_id);
    return REG_PROFILE_BASE + 16'(2 * queue_id + 1);
  endfunction

  function automatic logic [15:0] period_address(int group);
    return REG_PERIOD_BASE + 16'(group);
  endfunction

  function automatic logic [15:0] backlog_address(int queue_id);
    return REG_BACKLOG_BASE + 16'(queue_id);
  endfunction

  function automatic logic [15:0] credit_address(int queue_id);
    return REG_CREDIT_BASE + 16'(queue_id);
  endfunction

  // Rate increment of one byte a cycle
  localparam longint unsigned ONE_BYTE_PER_CYCLE = 64'd1 << RATE_FRACTION;
  localparam longint unsigned BACKLOG_MAX = (64'd1 << BACKLOG_BITS) - 1;

  // A move waits in the moves FIFO and then in the ordered queue behind at
  // most a full notification FIFO of links and unlinks (256 slots of 3
  // cycles, twice over with group lock waits), so a SHAPE read may show the
  // old group for this long after the write.
  localparam longint MOVE_BOUND = 2048;

  localparam int HISTORY = 48;

  // Engine scoreboard
  class engine_model;

    int groups;

    // Configuration as the bench wrote it
    bit profile_known [QUEUES];
    longint unsigned rate [QUEUES];
    longint unsigned burst [QUEUES];
    int group [QUEUES];
    int old_group [QUEUES];
    longint group_settled_at [QUEUES];
    longint unsigned period [];
    bit period_known [];
    logic [31:0] staged_rate;
    bit underflow;
    bit config_error;

    // Queue state by transferred notifications and IDs. The grant
    // outstanding bit follows the credit rules; an answer is pending from an
    // ID until the dequeue for it is transferred.
    longint unsigned backlog [QUEUES];
    bit grant_outstanding [QUEUES];
    bit answer_pending [QUEUES];
    longint last_empty_at [QUEUES];
    longint unsigned debt [QUEUES];

    // Liveness
    bit live_enable;
    longint live_bound;
    longint live_epoch;
    longint waiting_since [QUEUES];

    // Shaping windows
    longint window_start [QUEUES];
    longint grant_time [QUEUES][$];
    longint unsigned grant_length [QUEUES][$];
    bit floor_check [QUEUES];
    longint floor_slack;
    longint unsigned floor_packet;

    // Counters
    longint enqueues;
    longint dequeues;
    longint grants;
    longint links;
    longint unlinks;
    longint unsigned granted_bytes [QUEUES];
    longint queue_grants [QUEUES];

    function new(int group_count);
      groups = group_count;
      period = new[group_count];
      period_known = new[group_count];
      for (int q = 0; q < QUEUES; q++) begin
        profile_known[q] = 0;
        rate[q] = 0;
        burst[q] = 0;
        group[q] = 0;
        old_group[q] = 0;
        group_settled_at[q] = 0;
        floor_check[q] = 0;
      end
      for (int g = 0; g < group_count; g++) begin
        period[g] = 0;
        period_known[g] = 0;
      end
      live_enable = 0;
      live_bound = 0;
      live_epoch = 0;
      floor_slack = 0;
      floor_packet = 0;
      staged_rate = 0;
      enqueues = 0;
      dequeues = 0;
      grants = 0;
      links = 0;
      unlinks = 0;
      for (int q = 0; q < QUEUES; q++) begin
        granted_bytes[q] = 0;
        queue_grants[q] = 0;
      end
      reset_core(0);
    endfunction

    // Clear what a core reset clears
    function void reset_core(longint now);
      for (int q = 0; q < QUEUES; q++) begin
        backlog[q] = 0;
        grant_outstanding[q] = 0;
        answer_pending[q] = 0;
        last_empty_at[q] = now;
        debt[q] = 0;
        waiting_since[q] = now;
        window_start[q] = now;
        grant_time[q].delete();
        grant_length[q].delete();
      end
      staged_rate = 0;
      underflow = 0;
      config_error = 0;
    endfunction

    // Forget profiles and periods, as after MBIST
    function void forget_tables();
      for (int q = 0; q < QUEUES; q++) begin
        profile_known[q] = 0;
      end
      for (int g = 0; g < groups; g++) begin
        period_known[g] = 0;
      end
    endfunction

    // Apply a transferred notification
    function void notify(bit is_dequeue, int queue_id, longint unsigned length, longint now);
      longint unsigned previous;
      previous = backlog[queue_id];
      if (!is_dequeue) begin
        enqueues++;
        if (length == 0) begin
          return;
        end
        if (previous == 0) begin
          links++;
          grant_outstanding[queue_id] = 0;
          if (waiting_since[queue_id] < now) begin
            waiting_since[queue_id] = now;
          end
        end
        backlog[queue_id] = previous + length;
        if (backlog[queue_id] > BACKLOG_MAX) begin
          backlog[queue_id] = BACKLOG_MAX;
        end
        return;
      end

      // Clamp at zero backlog and set grant outstanding on an emptied queue
      dequeues++;
      answer_pending[queue_id] = 0;
      debt[queue_id] += length;
      if (length > previous) begin
        underflow = 1;
        backlog[queue_id] = 0;
      end else begin
        backlog[queue_id] = previous - length;
      end
      grant_outstanding[queue_id] = backlog[queue_id] == 0;
      if (backlog[queue_id] == 0) begin
        if (previous != 0) begin
          unlinks++;
        end
        last_empty_at[queue_id] = now;
      end
      waiting_since[queue_id] = now + credit_delay(queue_id);
    endfunction

    // Cycles until a debt of this many bytes is repaid by refill
    function longint credit_delay(int queue_id);
      if (!profile_known[queue_id] || rate[queue_id] == 0) begin
        return 0;
      end
      return longint'(((debt[queue_id] + 1) * ONE_BYTE_PER_CYCLE + rate[queue_id] - 1) / rate[queue_id]);
    endfunction

    // Check and record an ID seen at the eligible port
    function string grant(int queue_id, longint now, longint unsigned length);
      string problem;
      problem = "";
      grants++;
      queue_grants[queue_id]++;
      if (answer_pending[queue_id]) begin
        problem = $sformatf("queue %0d granted again before the dequeue for its previous ID", queue_id);
      end else if (backlog[queue_id] == 0) begin
        problem = $sformatf("queue %0d granted with no backlog, %0d cycles after it emptied", queue_id,
                            now - last_empty_at[queue_id]);
      end else if (grant_outstanding[queue_id]) begin
        problem = $sformatf("queue %0d granted with grant outstanding set", queue_id);
      end
      if (problem == "") begin
        problem = check_shaping(queue_id, now, length);
      end
      answer_pending[queue_id] = 1;
      grant_outstanding[queue_id] = 1;
      debt[queue_id] = 0;
      granted_bytes[queue_id] += length;
      grant_time[queue_id].push_back(now);
      grant_length[queue_id].push_back(length);
      if (grant_time[queue_id].size() > HISTORY) begin
        void'(grant_time[queue_id].pop_front());
        void'(grant_length[queue_id].pop_front());
      end
      return problem;
    endfunction

    // Token bucket bounds over every window of recorded grants
    //
    // Upper bound, exact: grant n is decided with credit of 0 or more, and
    // the credit after the dequeue for grant i is at most burst minus its
    // length, with only refill in between. Grant i's dequeue is processed
    // after its ID leaves the pins and grant n is decided before its ID
    // reaches them, so bytes(i .. n-1) x 2^20 <= burst x 2^20 + rate x
    // (p(n) - p(i)) with no slack.
    //
    // Lower bound, only for queues that are kept backlogged and limited by
    // credit: with no clamp and a rate that is a multiple of 64 no refill is
    // lost, so bytes(i+1 .. n) x 2^20 >= rate x (p(n) - p(i) - slack) -
    // packet x 2^20. The slack is set by the run (see its derivation there).
    function string check_shaping(int queue_id, longint now, longint unsigned length);
      longint unsigned sum;
      longint unsigned allowed;
      int last;
      if (!profile_known[queue_id]) begin
        return "";
      end
      last = grant_time[queue_id].size() - 1;
      sum = 0;
      for (int i = last; i >= 0; i--) begin
        if (grant_time[queue_id][i] < window_start[queue_id]) begin
          break;
        end
        sum += grant_length[queue_id][i];
        allowed = burst[queue_id] * ONE_BYTE_PER_CYCLE + rate[queue_id] * longint'(now - grant_time[queue_id][i]);
        if (sum * ONE_BYTE_PER_CYCLE > allowed) begin
          return $sformatf("queue %0d over its rate: %0d bytes granted in %0d cycles, burst %0d, rate %0d",
                           queue_id, sum, now - grant_time[queue_id][i], burst[queue_id], rate[queue_id]);
        end
      end
      if (floor_check[queue_id]) begin
        sum = length;
        for (int i = last; i >= 0; i--) begin
          if (grant_time[queue_id][i] < window_start[queue_id] ||
              grant_time[queue_id][i] <= last_empty_at[queue_id]) begin
            break;
          end
          if (now - grant_time[queue_id][i] > floor_slack) begin
            if ((sum + floor_packet) * ONE_BYTE_PER_CYCLE <
                rate[queue_id] * longint'(now - grant_time[queue_id][i] - floor_slack)) begin
              return $sformatf("queue %0d under its rate: %0d bytes granted in %0d cycles, rate %0d",
                               queue_id, sum, now - grant_time[queue_id][i], rate[queue_id]);
            end
          end
          sum += grant_length[queue_id][i];
        end
      end
      return "";
    endfunction

    // Report the first queue that waited past the liveness bound
    function string check_liveness(longint now);
      longint since;
      if (!live_enable) begin
        return "";
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (backlog[q] != 0 && !answer_pending[q] && profile_known[q]) begin
          since = waiting_since[q];
          if (since < live_epoch) begin
            since = live_epoch;
          end
          if (now - since > live_bound) begin
            return $sformatf("queue %0d backlogged (%0d bytes) with no ID for %0d cycles", q, backlog[q],
                             now - since);
          end
        end
      end
      return "";
    endfunction

    function void start_liveness(longint now, longint bound);
      live_enable = 1;
      live_bound = bound;
      live_epoch = now;
    endfunction

    function void stop_liveness();
      live_enable = 0;
    endfunction

    // Restart shaping windows, after a profile change or a stall
    function void restart_windows(int queue_id, longint now);
      window_start[queue_id] = now;
    endfunction

    // Track a register write
    function void write_register(logic [15:0] address, logic [31:0] data, longint now);
      int index;
      if (address < REG_PERIOD_BASE) begin
        index = int'(address) >> 1;
        if (address[0] == 0) begin
          staged_rate = {8'h00, data[RATE_BITS-1:0]};
        end else if (int'(data[21:16]) >= groups) begin
          config_error = 1;
        end else begin
          old_group[index] = profile_known[index] ? group[index] : int'(data[21:16]);
          rate[index] = longint'(staged_rate);
          burst[index] = longint'(data[BURST_BITS-1:0]);
          group[index] = int'(data[21:16]);
          profile_known[index] = 1;
          group_settled_at[index] = now + MOVE_BOUND;
          window_start[index] = now;
        end
      end else if (address >= REG_PERIOD_BASE && address < REG_PERIOD_BASE + 16'(groups)) begin
        index = int'(address) - int'(REG_PERIOD_BASE);
        if (int'(data[PERIOD_BITS-1:0]) < PERIOD_MIN) begin
          config_error = 1;
        end else begin
          period[index] = longint'(data[PERIOD_BITS-1:0]);
          period_known[index] = 1;
        end
      end else if (address == REG_STATUS) begin
        if (data[STATUS_UNDERFLOW]) begin
          underflow = 0;
        end
        if (data[STATUS_CONFIG_ERROR]) begin
          config_error = 0;
        end
      end
    endfunction

    // Compare a register read with the model. Settled means every
    // transferred notification has been processed.
    function string check_read(logic [15:0] address, logic [31:0] data, longint now, bit settled);
      int index;
      logic [31:0] expected;
      longint signed credit;
      longint signed low;
      longint signed high;
      if (address < REG_PERIOD_BASE) begin
        index = int'(address) >> 1;
        if (!profile_known[index]) begin
          return "";
        end
        if (address[0] == 0) begin
          expected = 32'(rate[index]);
          if (data !== expected) begin
            return $sformatf("RATE(%0d) read %h, expected %h", index, data, expected);
          end
          return "";
        end
        expected = {10'b0, 6'(group[index]), 16'(burst[index])};
        if (data === expected) begin
          return "";
        end
        if (now < group_settled_at[index] && data === {10'b0, 6'(old_group[index]), 16'(burst[index])}) begin
          return "";
        end
        return $sformatf("SHAPE(%0d) read %h, expected %h", index, data, expected);
      end
      if (address >= REG_PERIOD_BASE && address < REG_PERIOD_BASE + 16'(groups)) begin
        index = int'(address) - int'(REG_PERIOD_BASE);
        if (!period_known[index]) begin
          return "";
        end
        expected = 32'(period[index]);
        if (data !== expected) begin
          return $sformatf("PERIOD(%0d) read %h, expected %h", index, data, expected);
        end
        return "";
      end
      // The testbench times due times itself
      if (address >= REG_DUE_BASE && address < REG_DUE_BASE + 16'(groups)) begin
        return "";
      end
      if (address >= REG_BACKLOG_BASE && address < REG_BACKLOG_BASE + 16'(QUEUES)) begin
        index = int'(address) - int'(REG_BACKLOG_BASE);
        if (!settled) begin
          return "";
        end
        expected = 32'(backlog[index]);
        if (data !== expected) begin
          return $sformatf("BACKLOG(%0d) read %0d, expected %0d", index, data, expected);
        end
        return "";
      end
      if (address >= REG_CREDIT_BASE && address < REG_CREDIT_BASE + 16'(QUEUES)) begin
        index = int'(address) - int'(REG_CREDIT_BASE);
        // With no backlog no ID can be in flight, and a decision that still
        // reaches the queue refills its credit but keeps grant outstanding.
        if (!settled || backlog[index] != 0) begin
          return "";
        end
        if (data[C1_OUTSTANDING] !== grant_outstanding[index]) begin
          return $sformatf("CREDIT(%0d) grant outstanding %b, expected %b", index, data[C1_OUTSTANDING],
                           grant_outstanding[index]);
        end
        if (!profile_known[index]) begin
          return "";
        end
        credit = longint'(signed'(data[CREDIT_BITS-1:0]));
        low = -longint'(debt[index] << CREDIT_FRACTION);
        high = longint'(burst[index] << CREDIT_FRACTION);
        if (credit < low || credit > high) begin
          return $sformatf("CREDIT(%0d) reads %0d, outside the shadow range %0d to %0d", index, credit, low,
                           high);
        end
        return "";
      end
      if (address == REG_STATUS) begin
        expected = {29'b0, config_error, underflow, 1'b1};
        if (!settled) begin
          expected[STATUS_UNDERFLOW] = data[STATUS_UNDERFLOW];
        end
        if (data !== expected) begin
          return $sformatf("STATUS read %h, expected %h", data, expected);
        end
        return "";
      end
      if (address == REG_VERSION) begin
        if (data !== VERSION) begin
          return $sformatf("VERSION read %h", data);
        end
        return "";
      end
      if (data !== 32'h0) begin
        return $sformatf("unmapped address %h read %h", address, data);
      end
      return "";
    endfunction

    function longint unsigned total_backlog();
      longint unsigned total;
      total = 0;
      for (int q = 0; q < QUEUES; q++) begin
        total += backlog[q];
      end
      return total;
    endfunction

  endclass

endpackage

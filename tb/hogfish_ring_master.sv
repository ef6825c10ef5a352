// Register ring master
/* verilator lint_off UNUSEDSIGNAL */

module hogfish_ring_master
  import hogfish_pkg::*;
  import hogfish_model::*;
(
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data,
  input  logic        core_down,
  input  logic        node_held
);

  typedef struct {
    bit valid;
    logic [15:0] data;
    int position;
    logic [15:0] header;
    bit core_down;
    bit fetch_too_early;
  } ring_word_t;

  int errors;
  int frames;
  int busy_frames;
  bit running;
  bit reset_seen;
  bit scan_active;
  longint ring_cycle;

  ring_word_t transmit [$];
  ring_word_t sent [2];
  logic [15:0] returned [$];
  bit returned_busy;
  int word_count;
  int release_edges;
  logic [15:0] frame_header;
  longint read_last_cycle;
  bit read_accepted;
  int reset_cycles;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR ring %0.1f ns: %s", $realtime / 1ns, message);
    end
  endtask

  function automatic bit for_node(logic [15:0] header);
    return header_hop(header) == 0 && !header[RING_SERVED];
  endfunction

  // Count edges after the ring reset
  initial begin
    forever begin
      @(posedge ring_clk or negedge ring_rst_n);
      if (!ring_rst_n) begin
        release_edges = 0;
      end else if (release_edges < 3) begin
        release_edges++;
      end
    end
  end

  initial begin
    forever begin
      @(negedge ring_clk);
      drive_and_check();
    end
  end

  // Drive words and check what the node forwards
  task automatic drive_and_check();
    ring_word_t word;
    ring_word_t check;
    ring_cycle++;
    reset_cycles++;
    check = sent[1];
    sent[1] = sent[0];
    if (!reset_seen || scan_active) begin
      reset_cycles = 0;
    end else if (!ring_rst_n || node_held) begin
      if (ring_out_valid === 1'b1 && reset_cycles > 1) begin
        fail("ring_out_valid high while the ring node is in reset");
      end
    end else if (release_edges >= 1) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (ring_out_valid !== check.valid) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, check.valid));
      end else if (check.valid) begin
        check_word(check);
      end
    end
    word.valid = 0;
    word.data = 16'($urandom());
    word.position = 0;
    word.header = frame_header;
    word.core_down = core_down;
    word.fetch_too_early = 0;
    if (running && transmit.size() != 0) begin
      word = transmit.pop_front();
      if (word.valid) begin
        word.position = word_count % 4;
        if (word.position == 0) begin
          frame_header = word.data;
          word.fetch_too_early = for_node(word.data) && header_op(word.data) == RING_OP_FETCH && read_accepted &&
                                 ring_cycle <= read_last_cycle + 1;
        end
        if (word.position == 3 && for_node(frame_header) && header_op(frame_header) == RING_OP_READ) begin
          read_last_cycle = ring_cycle;
        end
        word.header = frame_header;
        word.core_down = core_down;
        word_count++;
      end
    end
    ring_in_valid = word.valid;
    ring_in_data = word.data;
    sent[0] = word;
  endtask

  // Check one forwarded word against the node's rules
  task automatic check_word(input ring_word_t word);
    logic [15:0] expected;
    logic [15:0] seen;
    seen = ring_out_data;
    if ($isunknown(seen)) begin
      fail($sformatf("ring_out_data unknown for word %0d", word.position));
      return;
    end
    if (word.position == 0) begin
      expected = word.data;
      if (header_hop(word.data) != 0) begin
        expected[RING_HOP_LSB +: RING_HOP_BITS] = header_hop(word.data) - 6'd1;
      end else if (!word.data[RING_SERVED]) begin
        expected[RING_SERVED] = 1'b1;
        expected[RING_BUSY] = seen[RING_BUSY];
      end
      if (seen !== expected) begin
        fail($sformatf("W0 %h forwarded as %h, expected %h", word.data, seen, expected));
      end
      returned_busy = for_node(word.data) && seen[RING_BUSY];
      if (for_node(word.data) && header_op(word.data) == RING_OP_READ) begin
        read_accepted = !seen[RING_BUSY];
      end
      if (for_node(word.data) && header_op(word.data) != RING_OP_NONE) begin
        if (word.core_down && !seen[RING_BUSY]) begin
          fail($sformatf("frame %h served while the core is in reset, held or initialising", word.data));
        end
        if (word.fetch_too_early && !seen[RING_BUSY]) begin
          fail("fetch right after a read came back without busy");
        end
      end
      if (for_node(word.data)) begin
        frames++;
        if (seen[RING_BUSY]) begin
          busy_frames++;
        end
      end
    end else if (word.position == 1) begin
      if (seen !== word.data) begin
        fail($sformatf("W1 %h forwarded as %h", word.data, seen));
      end
    end else begin
      if (!(for_node(word.header) && header_op(word.header) == RING_OP_FETCH && !returned_busy) &&
          seen !== word.data) begin
        fail($sformatf("W%0d %h forwarded as %h", word.position, word.data, seen));
      end
    end
    returned.push_back(seen);
  endtask

  // Requests from the bench, served in order by one process
  typedef enum int {
    JOB_WORDS,
    JOB_WRITE,
    JOB_READ,
    JOB_READ_FETCH,
    JOB_RESET
  } job_kind_t;

  typedef struct {
    job_kind_t kind;
    logic [15:0] header;
    logic [15:0] address;
    logic [31:0] data;
    int gap;
  } job_t;

  typedef struct {
    logic [3:0][15:0] words;
    logic [31:0] data;
    bit read_busy;
    bit fetch_busy;
  } outcome_t;

  job_t jobs [$];
  outcome_t outcomes [int];
  int jobs_posted = 0;
  int jobs_done = 0;
  event job_posted;
  event job_finished;

  // Serve every frame from one process, because the simulator inlines a
  // task at each call site and the frame tasks made the compiled bench huge
  task automatic perform(input job_t job, output outcome_t outcome);
    int ticket;
    ticket = jobs_posted;
    jobs_posted++;
    jobs.push_back(job);
    -> job_posted;
    while (jobs_done <= ticket) begin
      @(job_finished);
    end
    outcome = outcomes[ticket];
    outcomes.delete(ticket);
  endtask

  initial begin
    job_t job;
    outcome_t outcome;
    forever begin
      while (jobs_posted == jobs_done) begin
        @(job_posted);
      end
      job = jobs.pop_front();
      serve(job, outcome);
      outcomes[jobs_done] = outcome;
      jobs_done++;
      -> job_finished;
    end
  end

  task automatic serve(input job_t job, output outcome_t outcome);
    logic [15:0] words [4];
    outcome.words = 'x;
    outcome.data = 'x;
    outcome.read_busy = 0;
    outcome.fetch_busy = 0;
    case (job.kind)
      JOB_WORDS: begin
        exchange(job.header, job.address, job.data, job.gap, words);
        outcome.words = {words[3], words[2], words[1], words[0]};
      end
      JOB_WRITE: write_frames(job.address, job.data);
      JOB_READ: read_frames(job.address, outcome.data);
      JOB_READ_FETCH: read_fetch_frames(job.address, outcome.read_busy, outcome.fetch_busy);
      default: reset_node(job.gap);
    endcase
  endtask

  // Send one frame, optionally with gaps, and collect it back
  task automatic send_frame(input logic [1:0] op, input int hop, input logic [15:0] address,
                            input logic [31:0] data, input int gap, output logic [15:0] header_back,
                            output logic [31:0] data_back);
    outcome_t outcome;
    perform('{JOB_WORDS, ring_header(op, hop), address, data, gap}, outcome);
    header_back = outcome.words[0];
    data_back = {outcome.words[2], outcome.words[3]};
  endtask

  task automatic send_words(input logic [15:0] header, input logic [15:0] address, input logic [31:0] data,
                            input int gap, output logic [15:0] words [4]);
    outcome_t outcome;
    perform('{JOB_WORDS, header, address, data, gap}, outcome);
    for (int i = 0; i < 4; i++) begin
      words[i] = outcome.words[i];
    end
  endtask

  // Write a register, repeating while busy
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    outcome_t outcome;
    perform('{JOB_WRITE, 16'h0, address, data, 0}, outcome);
  endtask

  // Read a register with a read frame and fetch frames
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    outcome_t outcome;
    perform('{JOB_READ, 16'h0, address, 32'h0, 0}, outcome);
    data = outcome.data;
  endtask

  // Send a read and a fetch with no cycle between them
  task automatic read_then_fetch(input logic [15:0] address, output bit read_busy, output bit fetch_busy);
    outcome_t outcome;
    perform('{JOB_READ_FETCH, 16'h0, address, 32'h0, 0}, outcome);
    read_busy = outcome.read_busy;
    fetch_busy = outcome.fetch_busy;
  endtask

  // Reset the ring side, optionally in the middle of a frame
  task automatic ring_reset(input int words_before);
    outcome_t outcome;
    perform('{JOB_RESET, 16'h0, 16'h0, 32'h0, words_before}, outcome);
  endtask

  // Hold the ring reset pin, as for entering scan mode
  task automatic ring_reset_hold(input bit level);
    if (level) begin
      running = 0;
      ring_rst_n = 0;
      reset_seen = 1;
      reset_cycles = 0;
      transmit.delete();
      returned.delete();
    end else begin
      ring_rst_n = 1;
    end
  endtask

  // Words of one frame out and back
  task automatic exchange(input logic [15:0] header, input logic [15:0] address, input logic [31:0] data,
                          input int gap, output logic [15:0] words [4]);
    ring_word_t word;
    int spaces;
    int waited;
    returned.delete();
    for (int i = 0; i < 4; i++) begin
      word.valid = 1;
      word.position = 0;
      word.header = header;
      word.core_down = 0;
      word.fetch_too_early = 0;
      case (i)
        0: word.data = header;
        1: word.data = address;
        2: word.data = data[31:16];
        default: word.data = data[15:0];
      endcase
      transmit.push_back(word);
      spaces = gap > 0 ? int'($urandom_range(gap)) : 0;
      for (int k = 0; k < spaces && i < 3; k++) begin
        word.valid = 0;
        word.data = 16'($urandom());
        transmit.push_back(word);
      end
    end
    waited = 0;
    while (returned.size() < 4 && running && waited < 1000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited == 1000) begin
      fail("frame not returned within 1,000 ring cycles");
    end
    for (int i = 0; i < 4; i++) begin
      words[i] = returned.size() > i ? returned[i] : 16'hxxxx;
    end
  endtask

  // One frame from the serving process
  task automatic frame(input logic [1:0] op, input int hop, input logic [15:0] address, input logic [31:0] data,
                       input int gap, output logic [15:0] header_back, output logic [31:0] data_back);
    logic [15:0] words [4];
    exchange(ring_header(op, hop), address, data, gap, words);
    header_back = words[0];
    data_back = {words[2], words[3]};
  endtask

  // Write a register, repeating while busy
  task automatic write_frames(input logic [15:0] address, input logic [31:0] data);
    logic [15:0] header;
    logic [31:0] back;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      frame(RING_OP_WRITE, 0, address, data, 0, header, back);
      if (back !== data) begin
        fail($sformatf("write data %h came back as %h", data, back));
      end
      if (!header[RING_BUSY]) begin
        return;
      end
    end
    fail($sformatf("write of %h never accepted", address));
  endtask

  // Read a register with a read frame and fetch frames
  task automatic read_frames(input logic [15:0] address, output logic [31:0] data);
    logic [15:0] header;
    logic [31:0] back;
    int attempt;
    data = 'x;
    for (attempt = 0; attempt < 4000; attempt++) begin
      frame(RING_OP_READ, 0, address, 32'h0, 0, header, back);
      if (!header[RING_BUSY]) begin
        break;
      end
    end
    if (attempt == 4000) begin
      fail($sformatf("read of %h never accepted", address));
      return;
    end
    for (attempt = 0; attempt < 4000; attempt++) begin
      frame(RING_OP_FETCH, 0, 16'h0, 32'h0, 0, header, back);
      if (!header[RING_BUSY]) begin
        data = back;
        return;
      end
    end
    fail($sformatf("fetch for %h never answered", address));
  endtask

  // Read and fetch frames back to back
  task automatic read_fetch_frames(input logic [15:0] address, output bit read_busy,
                                   output bit fetch_busy);
    logic [15:0] header;
    int waited;
    ring_word_t word;
    returned.delete();
    for (int index = 0; index < 2; index++) begin
      header = ring_header(index == 0 ? RING_OP_READ : RING_OP_FETCH, 0);
      for (int i = 0; i < 4; i++) begin
        word.valid = 1;
        word.position = 0;
        word.header = header;
        word.core_down = 0;
        word.fetch_too_early = 0;
        word.data = i == 0 ? header : (i == 1 ? address : 16'h0);
        transmit.push_back(word);
      end
    end
    waited = 0;
    while (returned.size() < 8 && running && waited < 1000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited == 1000) begin
      fail("frames not returned within 1,000 ring cycles");
    end
    read_busy = returned[0][RING_BUSY];
    fetch_busy = returned[4][RING_BUSY];
  endtask

  // Reset the node, after some words of a frame
  task automatic reset_node(input int words_before);
    ring_word_t word;
    if (words_before > 0) begin
      returned.delete();
      for (int i = 0; i < words_before; i++) begin
        word.valid = 1;
        word.data = i == 0 ? ring_header(RING_OP_WRITE, 0) : 16'($urandom());
        word.position = 0;
        word.header = 0;
        word.core_down = 0;
        word.fetch_too_early = 0;
        transmit.push_back(word);
      end
      while (transmit.size() != 0) begin
        @(negedge ring_clk);
      end
      @(negedge ring_clk);
    end
    running = 0;
    #(3ns);
    ring_rst_n = 0;
    reset_seen = 1;
    reset_cycles = 0;
    transmit.delete();
    returned.delete();
    repeat (4) @(negedge ring_clk);
    word_count = 0;
    sent[0].valid = 0;
    sent[1].valid = 0;
    read_last_cycle = -10;
    read_accepted = 0;
    ring_rst_n = 1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    running = 1;
  endtask

  initial begin
    errors = 0;
    frames = 0;
    busy_frames = 0;
    running = 0;
    reset_seen = 0;
    scan_active = 0;
    ring_cycle = 0;
    word_count = 0;
    release_edges = 0;
    read_last_cycle = -10;
    read_accepted = 0;
    reset_cycles = 0;
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    sent[0].valid = 0;
    sent[1].valid = 0;
    frame_header = 0;
  end

endmodule

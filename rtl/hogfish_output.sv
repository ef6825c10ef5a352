// Eligible output stage

module hogfish_output
  import hogfish_pkg::*;
(
  input  logic clk_engine,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push,
  input  logic [QUEUE_BITS-1:0] push_queue,
  output logic room,
  output logic eligible_valid,
  output logic [QUEUE_BITS-1:0] eligible_queue,
  input  logic eligible_ready,
  output logic pending,
  input  logic bist_enable,
  input  logic bist_port_b,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [8:0] bist_address,
  input  logic bist_data,
  output logic bist_fail
);

  localparam int DEPTH = 256;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam int MARGIN = 8;
  localparam int LANES = 5;

  logic write_valid;
  logic [QUEUE_BITS-1:0] write_queue;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] stored;
  logic read_issue;
  logic read_load;
  logic read_ready;
  logic [15:0] read_word;
  logic [15:0] write_word;
  logic [15:0] write_side_unused;
  logic read_unused;
  logic [1:0] in_flight;
  logic lane_free;
  logic bypass;
  logic in_valid;
  logic [QUEUE_BITS-1:0] in_queue;
  logic [LANES-1:0] lane_valid;
  logic [QUEUE_BITS-1:0] lane_queue [LANES];
  logic [LANES-1:0] shift_valid;
  logic [LANES-1:0] hold_before;
  logic [LANES-1:0] shift_before;
  logic [QUEUE_BITS-1:0] shift_queue [LANES];
  logic [LANES-1:0] hold_next_valid;
  logic [QUEUE_BITS-1:0] hold_next_queue [LANES];
  logic [LANES-1:0] pop_next_valid;
  logic [QUEUE_BITS-1:0] pop_next_queue [LANES];

  assign stored = write_pointer - read_pointer;
  assign in_flight = 2'(read_issue) + 2'(read_load) + 2'(read_ready);

  // Check lane space for every read in flight plus one
  assign lane_free = ~lane_valid[LANES - 1 - int'(in_flight)];

  // Send a push straight to the lanes when nothing older waits
  assign bypass = push & (stored == '0) & ~write_valid & (in_flight == 2'd0) & ~lane_valid[LANES-1];

  // Stage pushes that go through the macro
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_pointer <= '0;
    end else begin
      write_valid <= push & ~bypass;
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    write_queue <= push_queue;
  end

  assign write_word = 16'(write_queue);

  // Read the macro while the lanes have space
  // The read pointer moves at the read edge, so a slot is never rewritten in the cycle it is read.
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      read_load <= 1'b0;
      read_ready <= 1'b0;
      read_pointer <= '0;
    end else begin
      read_issue <= (stored > POINTER_BITS'(read_issue)) & lane_free;
      read_load <= read_issue;
      read_ready <= read_load;
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // EF macro
  hogfish_sram_2p #(
    .WORDS(DEPTH),
    .BITS(16)
  ) u_mem_ef (
    .clk_a(clk_engine),
    .clk_b(clk_engine),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .a_read(1'b0),
    .a_write(write_valid),
    .a_address(write_pointer[POINTER_BITS-2:0]),
    .a_data(write_word),
    .a_mask('1),
    .a_q(write_side_unused),
    .b_read(read_issue),
    .b_write(1'b0),
    .b_address(read_pointer[POINTER_BITS-2:0]),
    .b_data('0),
    .b_mask('0),
    .b_q(read_word),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail)
  );

  assign read_unused = ^read_word[15:QUEUE_BITS];

  // Pick the entry for the lanes
  assign in_valid = read_ready | bypass;
  assign in_queue = read_ready ? read_word[QUEUE_BITS-1:0] : push_queue;

  // Build the next lanes with and without a transfer at the pins
  // Both are ready before eligible_ready arrives, which then only selects between them.
  assign shift_valid = {1'b0, lane_valid[LANES-1:1]};
  assign hold_before = {lane_valid[LANES-2:0], 1'b1};
  assign shift_before = {shift_valid[LANES-2:0], 1'b1};

  always_comb begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      shift_queue[lane] = lane_queue[lane + 1];
    end
    shift_queue[LANES-1] = lane_queue[LANES-1];

    for (int lane = 0; lane < LANES; lane++) begin
      hold_next_valid[lane] = lane_valid[lane] | (in_valid & hold_before[lane]);
      hold_next_queue[lane] = lane_valid[lane] ? lane_queue[lane] : in_queue;
      pop_next_valid[lane] = shift_valid[lane] | (in_valid & shift_before[lane]);
      pop_next_queue[lane] = shift_valid[lane] ? shift_queue[lane] : in_queue;
    end
  end

  // Load the lanes, lane 0 being the pin register
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_queue[lane] <= '0;
      end
    end else if (eligible_ready) begin
      lane_valid <= pop_next_valid;
      lane_queue <= pop_next_queue;
    end else begin
      lane_valid <= hold_next_valid;
      lane_queue <= hold_next_queue;
    end
  end

  assign eligible_valid = lane_valid[0];
  assign eligible_queue = lane_queue[0];

  assign room = ({1'b0, stored} + (POINTER_BITS + 1)'(write_valid)) <= (POINTER_BITS + 1)'(DEPTH - MARGIN);

  // Keep the engine clock running while anything is held
  assign pending = lane_valid[0] | write_valid | (stored != '0) | read_load | read_ready;

endmodule

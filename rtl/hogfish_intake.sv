// Notification intake

module hogfish_intake
  import hogfish_pkg::*;
(
  input  logic clk,
  input  logic clk_engine,
  input  logic rst_n,
  input  logic test_mode,
  input  logic notify_valid,
  input  logic notify_dequeue,
  input  logic [QUEUE_BITS-1:0] notify_queue,
  input  logic [LENGTH_BITS-1:0] notify_length,
  output logic notify_ready,
  input  logic accept,
  output logic note_valid,
  output logic note_dequeue,
  output logic [QUEUE_BITS-1:0] note_queue,
  output logic [LENGTH_BITS-1:0] note_length,
  input  logic note_take,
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

  logic pin_valid;
  logic pin_dequeue;
  logic [QUEUE_BITS-1:0] pin_queue;
  logic [LENGTH_BITS-1:0] pin_length;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] stored;
  logic [POINTER_BITS:0] committed;
  logic [31:0] write_word;
  logic read_issue;
  logic read_load;
  logic [31:0] read_word;
  logic read_unused;
  logic [31:0] write_side_unused;

  // Capture the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= notify_valid & notify_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (notify_ready) begin
      pin_dequeue <= notify_dequeue;
      pin_queue <= notify_queue;
      pin_length <= notify_length;
    end
  end

  // Count entries in the macro and in the pin register
  assign stored = write_pointer - read_pointer;
  assign committed = {1'b0, stored} + {{POINTER_BITS{1'b0}}, pin_valid} + {{POINTER_BITS{1'b0}}, notify_ready};

  // Drive notify_ready for the next cycle
  // A transfer is assumed in every cycle where notify_ready is high, because notify_valid
  // is only seen after the pin register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notify_ready <= 1'b0;
    end else begin
      notify_ready <= accept & (committed < (POINTER_BITS + 1)'(DEPTH));
    end
  end

  // Write the pin register into the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (pin_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_comb begin
    write_word = '0;
    write_word[NF_DEQUEUE] = pin_dequeue;
    write_word[NF_QUEUE_LSB +: QUEUE_BITS] = pin_queue;
    write_word[NF_LENGTH_LSB +: LENGTH_BITS] = pin_length;
  end

  // Issue one read when the head is free or being taken
  // The read pointer moves at the read edge, so a slot is never rewritten in the cycle it is read.
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      read_load <= 1'b0;
      read_pointer <= '0;
      note_valid <= 1'b0;
    end else begin
      read_issue <= (stored != '0) & ~read_issue & ~read_load & (~note_valid | note_take);
      read_load <= read_issue;
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (read_load) begin
        note_valid <= 1'b1;
      end else if (note_take) begin
        note_valid <= 1'b0;
      end
    end
  end

  // NF macro
  hogfish_sram_2p #(
    .WORDS(DEPTH),
    .BITS(32)
  ) u_mem_nf (
    .clk_a(clk),
    .clk_b(clk_engine),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .a_read(1'b0),
    .a_write(pin_valid),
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

  // Present the head from the read register
  assign note_dequeue = read_word[NF_DEQUEUE];
  assign note_queue = read_word[NF_QUEUE_LSB +: QUEUE_BITS];
  assign note_length = read_word[NF_LENGTH_LSB +: LENGTH_BITS];
  assign read_unused = ^read_word[NF_QUEUE_LSB-1:NF_LENGTH_LSB+LENGTH_BITS];

  // Keep the engine clock running while anything is held
  assign pending = pin_valid | (stored != '0) | read_load | note_valid;

endmodule

// Move queue

module hogfish_mover
  import hogfish_pkg::*;
(
  input  logic clk_engine,
  input  logic rst_n,
  input  logic push,
  input  logic [QUEUE_BITS-1:0] push_queue,
  input  logic [GROUP_BITS-1:0] push_group,
  output logic push_room,
  output logic move_valid,
  output logic [QUEUE_BITS-1:0] move_queue,
  output logic [GROUP_BITS-1:0] move_group,
  input  logic move_accept,
  output logic write,
  output logic [7:0] write_address,
  output logic [15:0] write_data,
  output logic read,
  output logic [7:0] read_address,
  input  logic [MV_GROUP_LSB+GROUP_BITS-1:0] read_data,
  output logic busy
);

  localparam int DEPTH = 256;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] stored;
  logic read_start;
  logic read_load;

  assign stored = write_pointer - read_pointer;
  assign push_room = stored < POINTER_BITS'(DEPTH);

  // Write a pushed move
  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= push;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (push) begin
      write_address <= write_pointer[POINTER_BITS-2:0];
      write_data <= '0;
      write_data[MV_QUEUE_LSB +: QUEUE_BITS] <= push_queue;
      write_data[MV_GROUP_LSB +: GROUP_BITS] <= push_group;
    end
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Read the oldest move
  // A move pushed in cycle c is written in c + 1 and counted from c + 1, so its read is
  // issued in c + 2 at the earliest.
  assign read_start = (stored != '0) & ~read & ~read_load & (~move_valid | move_accept);

  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      read <= 1'b0;
    end else begin
      read <= read_start;
    end
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_load <= 1'b0;
      move_valid <= 1'b0;
    end else begin
      read_load <= read;
      if (read_start) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (read_load) begin
        move_valid <= 1'b1;
      end else if (move_accept) begin
        move_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (read_start) begin
      read_address <= read_pointer[POINTER_BITS-2:0];
    end
  end

  // Present the move
  assign move_queue = read_data[MV_QUEUE_LSB +: QUEUE_BITS];
  assign move_group = read_data[MV_GROUP_LSB +: GROUP_BITS];

  assign busy = (stored != '0) | write | read | read_load | move_valid;

endmodule

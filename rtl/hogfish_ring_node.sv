// Register ring node

module hogfish_ring_node
  import hogfish_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        request_open,
  input  logic        core_ready,
  input  logic        response_valid,
  input  logic [31:0] response_rdata
);

  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  word;
  logic [1:0]  frame_op;
  logic [15:0] address;
  logic [15:0] data_high;
  logic        read_waiting;
  logic        read_valid;
  logic [31:0] read_data;

  logic [1:0]               header_op;
  logic                     header_served;
  logic [RING_HOP_BITS-1:0] header_hop;
  logic                     for_node;
  logic                     refused;
  logic [15:0]              header_out;
  logic [15:0]              word_out;

  // Pin registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // Count frame words
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      word <= '0;
    end else if (in_valid) begin
      word <= word + 2'd1;
    end
  end

  // Decode the header
  assign header_op = in_data[15:14];
  assign header_served = in_data[RING_SERVED];
  assign header_hop = in_data[RING_HOP_LSB +: RING_HOP_BITS];
  assign for_node = (header_hop == '0) && !header_served;
  assign refused = request_open || !core_ready;

  // Mark served and busy, or count the hop down
  always_comb begin
    header_out = in_data;
    if (header_hop != '0) begin
      header_out[RING_HOP_LSB +: RING_HOP_BITS] = header_hop - 1'b1;
    end else if (!header_served) begin
      header_out[RING_SERVED] = 1'b1;
      if (refused || (header_op == RING_OP_FETCH && !read_valid)) begin
        header_out[RING_BUSY] = 1'b1;
      end
    end
  end

  // Keep the accepted operation for the rest of the frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_op <= RING_OP_NONE;
    end else if (in_valid && word == 2'd0) begin
      frame_op <= (for_node && !refused) ? header_op : RING_OP_NONE;
    end
  end

  // Collect address and upper data word
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      address <= '0;
      data_high <= '0;
    end else if (in_valid) begin
      if (word == 2'd1) begin
        address <= in_data;
      end
      if (word == 2'd2) begin
        data_high <= in_data;
      end
    end
  end

  // Start a read at W1 and a write at W3
  always_comb begin
    request_valid = 1'b0;
    if (in_valid && word == 2'd1 && frame_op == RING_OP_READ) begin
      request_valid = 1'b1;
    end
    if (in_valid && word == 2'd3 && frame_op == RING_OP_WRITE) begin
      request_valid = 1'b1;
    end
  end

  assign request_write = (frame_op == RING_OP_WRITE);
  assign request_address = request_write ? address : in_data;
  assign request_wdata = {data_high, in_data};

  // Track the last read
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_waiting <= 1'b0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else if (request_valid && !request_write) begin
      read_waiting <= 1'b1;
      read_valid <= 1'b0;
    end else if (response_valid) begin
      read_waiting <= 1'b0;
      if (read_waiting) begin
        read_valid <= 1'b1;
        read_data <= response_rdata;
      end
    end
  end

  // Select the outgoing word
  always_comb begin
    word_out = in_data;
    if (word == 2'd0) begin
      word_out = header_out;
    end
    if (word == 2'd2 && frame_op == RING_OP_FETCH) begin
      word_out = read_data[31:16];
    end
    if (word == 2'd3 && frame_op == RING_OP_FETCH) begin
      word_out = read_data[15:0];
    end
  end

  // Forward one cycle later
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= word_out;
    end
  end

endmodule

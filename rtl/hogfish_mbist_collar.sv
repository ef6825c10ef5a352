// MBIST collar

module hogfish_mbist_collar #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  parameter int PORTS = 2
) (
  input  logic clk,
  input  logic test_mode,
  input  logic bist_enable,
  input  logic bist_port_b,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [8:0] bist_address,
  input  logic bist_data,
  output logic [PORTS-1:0] macro_enable,
  output logic [PORTS-1:0] macro_select,
  output logic macro_write,
  output logic macro_read,
  output logic [$clog2(WORDS)-1:0] macro_address,
  output logic [BITS-1:0] macro_data,
  output logic [PORTS-1:0] read_load,
  input  logic [PORTS-1:0][BITS-1:0] read_data,
  output logic bist_fail
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic enable_q;
  logic port_b_q;
  logic read_q;
  logic write_q;
  logic [8:0] address_q;
  logic data_q;
  logic in_range;
  logic [PORTS-1:0] port_active;
  logic [PORTS-1:0] compare_valid;
  logic expected_load;
  logic expected_compare;
  logic [PORTS-1:0] port_mismatch;

  // These flops have no reset because the core reset may be held while MBIST runs.
  // Every macro pin they drive is qualified by the controller's bist_enable, which is reset.

  // Retime the bus at the macro
  always_ff @(posedge clk) begin
    enable_q <= bist_enable;
    port_b_q <= bist_port_b;
    read_q <= bist_read;
    write_q <= bist_write;
    address_q <= bist_address;
    data_q <= bist_data;
  end

  // Skip addresses beyond the macro
  assign in_range = 32'(address_q) < WORDS;

  // Select the port under test
  always_comb begin
    port_active = '0;
    port_active[0] = ~port_b_q;
    if (PORTS > 1) begin
      port_active[PORTS-1] = port_b_q;
    end
  end

  // Drive the macro BIST pins
  assign macro_enable = {PORTS{bist_enable & enable_q & ~test_mode}};
  assign macro_select = macro_enable & port_active & {PORTS{in_range & (read_q | write_q)}};
  assign macro_write = write_q;
  assign macro_read = read_q;
  assign macro_address = address_q[ADDRESS_BITS-1:0];
  assign macro_data = {BITS{data_q}};

  // Track reads through the read registers
  always_ff @(posedge clk) begin
    read_load <= macro_select & {PORTS{read_q & ~write_q}};
    expected_load <= data_q;
    compare_valid <= read_load;
    expected_compare <= expected_load;
  end

  // Compare read data with the background
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_mismatch[port] = compare_valid[port] & (read_data[port] != {BITS{expected_compare}});
    end
  end

  // Hold a failure until the run ends
  always_ff @(posedge clk) begin
    if (!enable_q) begin
      bist_fail <= 1'b0;
    end else if (|port_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule

// Macro port register

module hogfish_mem_port #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 32,
  parameter int SOURCES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [SOURCES-1:0] read_next,
  input  logic [SOURCES-1:0] write_next,
  input  logic [SOURCES-1:0][ADDRESS_BITS-1:0] address_next,
  input  logic [SOURCES-1:0][DATA_BITS-1:0] data_next,
  input  logic [SOURCES-1:0][DATA_BITS-1:0] mask_next,
  input  logic late_next,
  input  logic [ADDRESS_BITS-1:0] late_address,
  output logic read,
  output logic write,
  output logic [ADDRESS_BITS-1:0] address,
  output logic [DATA_BITS-1:0] data,
  output logic [DATA_BITS-1:0] mask
);

  logic read_register;
  logic write_register;
  logic late_select;
  logic any_next;
  logic write_any_next;
  logic [ADDRESS_BITS-1:0] merged_address;
  logic [DATA_BITS-1:0] merged_data;
  logic [DATA_BITS-1:0] merged_mask;
  logic [ADDRESS_BITS-1:0] address_register;

  // Merge the requests
  // Sources own disjoint cycles of the slot, so an AND-OR merge is enough.
  always_comb begin
    any_next = 1'b0;
    write_any_next = |write_next;
    merged_address = '0;
    merged_data = '0;
    merged_mask = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (read_next[source] | write_next[source]) begin
        any_next = 1'b1;
        merged_address = merged_address | address_next[source];
        merged_data = merged_data | data_next[source];
        merged_mask = merged_mask | mask_next[source];
      end
    end
  end

  // Register the enables
  // The reset is synchronous, so an access under way when the core reset arrives still
  // sees stable pins until its clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_register <= 1'b0;
      write_register <= 1'b0;
      late_select <= 1'b0;
    end else begin
      read_register <= |read_next;
      write_register <= |write_next;
      late_select <= late_next;
    end
  end

  // Register address and data
  // Data and mask load on writes alone, so a read request never drives their enable.
  always_ff @(posedge clk) begin
    if (any_next) begin
      address_register <= merged_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_any_next) begin
      data <= merged_data;
      mask <= merged_mask;
    end
  end

  // Drive the pins
  // A late read takes its address straight from another register, one mux level.
  assign read = read_register | late_select;
  assign write = write_register;
  assign address = late_select ? late_address : address_register;

endmodule

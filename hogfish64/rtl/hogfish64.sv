// Hogfish-SHP at 64 rate groups

module hogfish64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        notify_valid,
  output logic        notify_ready,
  input  logic        notify_dequeue,
  input  logic [8:0]  notify_queue,
  input  logic [13:0] notify_length,

  output logic        eligible_valid,
  input  logic        eligible_ready,
  output logic [8:0]  eligible_queue,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // VERSION carries the group count in bits 15:8, and IDCODE its own part number
  hogfish #(
    .GROUPS  (64),
    .VERSION (32'h4853_4001),
    .IDCODE  (32'h1484_0001)
  ) u_core (
    .*
  );

endmodule

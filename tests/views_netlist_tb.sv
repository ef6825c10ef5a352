// Hand-off netlist read-back

`timescale 1ns / 1ps

module hogfish_views_tb;

  localparam realtime CLK_PERIOD = 8.333ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime TCK_PERIOD = 50ns;
  localparam int SWEEP_LIMIT = 600;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_enable;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        notify_valid = 1'b0;
  logic        notify_dequeue = 1'b0;
  logic [8:0]  notify_queue = '0;
  logic [13:0] notify_length = '0;
  logic        notify_ready;
  logic        eligible_valid;
  logic        eligible_ready = 1'b1;
  logic [8:0]  eligible_queue;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  int errors;

  hogfish dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .notify_valid   (notify_valid),
    .notify_ready   (notify_ready),
    .notify_dequeue (notify_dequeue),
    .notify_queue   (notify_queue),
    .notify_length  (notify_length),
    .eligible_valid (eligible_valid),
    .eligible_ready (eligible_ready),
    .eligible_queue (eligible_queue),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_enable     (tdo_enable),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  hogfish_tap_tester tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $error("Views netlist: %s read 0x%0h, expected 0x%0h", what, seen, wanted);
      errors++;
    end else begin
      $display("Views netlist: %s 0x%0h", what, seen);
    end
  endtask

  initial begin
    logic [3:0] captured_ir;
    logic [31:0] captured;
    int cycles;

    // Read the instruction capture and IDCODE
    tap.reset();
    tap.shift_ir(hogfish_pkg::IR_IDCODE, captured_ir);
    expect_equal("instruction capture", 32'(captured_ir), 32'b0001);
    tap.shift_dr('0, 32, captured);
    expect_equal("IDCODE", captured, hogfish_pkg::IDCODE);

    // Pass a pattern through the one-bit bypass register
    tap.shift_ir(hogfish_pkg::IR_BYPASS, captured_ir);
    tap.shift_dr(32'h0000_00B5, 9, captured);
    expect_equal("bypass", captured & 32'h1FF, 32'h0000_016A);

    // Release both resets and time the end of the initialisation sweep
    repeat (4) @(posedge clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (notify_ready !== 1'b1 && cycles < SWEEP_LIMIT) begin
      @(posedge clk);
      cycles++;
      if (eligible_valid !== 1'b0) begin
        $error("Views netlist: eligible_valid is %b during the sweep", eligible_valid);
        errors++;
        break;
      end
    end
    if (notify_ready !== 1'b1) begin
      $error("Views netlist: notify_ready not high %0d cycles after rst_n", SWEEP_LIMIT);
      errors++;
    end else begin
      $display("Views netlist: notify_ready high %0d cycles after rst_n", cycles);
    end

    if (errors == 0) $display("Views netlist: PASS");
    else $display("Views netlist: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

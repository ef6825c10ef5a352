// Hand-off netlist read-back

`timescale 1ns / 1ps

// Block and IDCODE from the design's bench defines, hogfish's by default. A
// build that defines HOGFISH_VERSION also has VERSION read through the ring.
`ifndef HOGFISH_DUT
`define HOGFISH_DUT hogfish
`endif
`ifndef HOGFISH_IDCODE
`define HOGFISH_IDCODE hogfish_pkg::IDCODE
`endif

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

  `HOGFISH_DUT dut (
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

`ifdef HOGFISH_VERSION
  // Pass one frame through the node and collect the four words that come back
  task automatic ring_frame(input logic [1:0] operation, output logic [15:0] back [4]);
    logic [15:0] words [4];
    int sent;
    int seen;
    words = '{{operation, 14'h0000}, hogfish_pkg::REG_VERSION, 16'h0000, 16'h0000};
    sent = 0;
    seen = 0;
    for (int cycle = 0; cycle < 16 && seen < 4; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        back[seen] = ring_out_data;
        seen++;
      end
      ring_in_valid = sent < 4;
      ring_in_data = sent < 4 ? words[sent] : 16'h0000;
      if (sent < 4) sent++;
    end
    ring_in_valid = 1'b0;
    if (seen < 4) begin
      $error("Views netlist: %0d of 4 ring words came back", seen);
      errors++;
    end
  endtask

  // Repeat a frame until the node serves it without busy
  task automatic ring_until_served(input logic [1:0] operation, output logic [15:0] back [4], output bit served);
    served = 1'b0;
    for (int attempt = 0; attempt < 20 && !served; attempt++) begin
      ring_frame(operation, back);
      served = back[0][hogfish_pkg::RING_SERVED] === 1'b1 && back[0][hogfish_pkg::RING_BUSY] === 1'b0;
    end
    if (!served) begin
      $error("Views netlist: ring operation %b still busy after 20 frames", operation);
      errors++;
    end
  endtask
`endif

  initial begin
    logic [3:0] captured_ir;
    logic [31:0] captured;
    int cycles;

    // Read the instruction capture and IDCODE
    tap.reset();
    tap.shift_ir(hogfish_pkg::IR_IDCODE, captured_ir);
    expect_equal("instruction capture", 32'(captured_ir), 32'b0001);
    tap.shift_dr('0, 32, captured);
    expect_equal("IDCODE", captured, `HOGFISH_IDCODE);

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

`ifdef HOGFISH_VERSION
    // Read VERSION through the ring: a read frame, then fetch frames
    begin
      logic [15:0] back [4];
      bit served;
      ring_until_served(hogfish_pkg::RING_OP_READ, back, served);
      if (served) ring_until_served(hogfish_pkg::RING_OP_FETCH, back, served);
      if (served) expect_equal("VERSION", {back[2], back[3]}, `HOGFISH_VERSION);
    end
`endif

    if (errors == 0) $display("Views netlist: PASS");
    else $display("Views netlist: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

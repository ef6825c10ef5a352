// Four-state reset testbench

`timescale 1ns / 1ps

module hogfish_reset_tb;

  localparam realtime CLK_PERIOD = 8.333ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime TCK_PERIOD = 50ns;
  localparam int SWEEP_LIMIT = 600;
  localparam int RUN_CYCLES = 2000;

  logic        clk;
  logic        ring_clk;
  logic        tck;
  logic        rst_n;
  logic        ring_rst_n;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_enable;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        notify_valid;
  logic        notify_dequeue;
  logic [8:0]  notify_queue;
  logic [13:0] notify_length;
  logic        notify_ready;
  logic        eligible_valid;
  logic        eligible_ready;
  logic [8:0]  eligible_queue;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  bit core_armed;
  bit ring_armed;
  bit tap_armed;
  int errors;
  int cycles;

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

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    #13ns;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  initial begin
    #2ms;
    $display("Reset X check: FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("Reset X check: ERROR %s at %0.3f us", message, $realtime / 1us);
    end
  endtask

  // Check each control output at the falling edge of its clock once its reset has acted
  always @(negedge clk) begin
    if (core_armed) begin
      if ($isunknown(notify_ready)) fail("notify_ready is X");
      if ($isunknown(eligible_valid)) fail("eligible_valid is X");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed && $isunknown(ring_out_valid)) fail("ring_out_valid is X");
  end

  always @(negedge tck) begin
    if (tap_armed && $isunknown(tdo_enable)) fail("tdo_enable is X");
  end

  initial begin
    errors = 0;
    core_armed = 0;
    ring_armed = 0;
    tap_armed = 0;

    // Start with every input unknown
    {rst_n, ring_rst_n, trst_n, tms, tdi, scan_en, scan_in} = 'x;
    {notify_valid, notify_dequeue, notify_queue, notify_length, eligible_ready} = 'x;
    {ring_in_valid, ring_in_data} = 'x;
    #90ns;
    $display("Reset X check: before reset notify_ready %b, eligible_valid %b, ring_out_valid %b, tdo_enable %b",
             notify_ready, eligible_valid, ring_out_valid, tdo_enable);
    #10ns;

    // Assert the three resets, with the other inputs still unknown
    $display("Reset X check: resets asserted at %0.3f us", $realtime / 1us);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    scan_en = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        core_armed = 1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        ring_armed = 1;
      end
      begin
        repeat (2) @(posedge tck);
        tap_armed = 1;
      end
    join
    repeat (4) @(posedge tck);

    // Drive the ports idle and release the resets one by one
    {notify_valid, notify_dequeue, notify_queue, notify_length} = '0;
    eligible_ready = 1'b1;
    {ring_in_valid, ring_in_data} = '0;
    tms = 1'b1;
    tdi = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("Reset X check: resets released at %0.3f us", $realtime / 1us);

    // Wait for the sweep, then keep watching
    cycles = 0;
    while (notify_ready !== 1'b1 && cycles < SWEEP_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (notify_ready !== 1'b1) begin
      fail($sformatf("notify_ready is %b %0d cycles after rst_n rose", notify_ready, cycles));
    end else begin
      $display("Reset X check: notify_ready rose %0d cycles after rst_n", cycles);
    end
    repeat (RUN_CYCLES) @(posedge clk);

    // Note the data outputs as well
    $display("Reset X check: at the end eligible_queue %h, ring_out_data %h, tdo %b, scan_out %h",
             eligible_queue, ring_out_data, tdo, scan_out);
    if (errors != 0) begin
      $display("Reset X check: FAIL (%0d errors)", errors);
      $fatal(1, "errors");
    end
    $display("Reset X check: PASS (notify_ready, eligible_valid, ring_out_valid, tdo_enable known from reset on)");
    $finish;
  end

endmodule

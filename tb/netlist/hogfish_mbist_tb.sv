// MBIST testbench

/* verilator lint_off UNUSEDSIGNAL */

`timescale 1ns / 1ps

module hogfish_mbist_tb;

  localparam logic [3:0] IR_MBIST_RUN = 4'b1001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam realtime CLK_PERIOD = 8.333ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime TCK_PERIOD = 50ns;
  localparam int SWEEP_LIMIT = 600;
  localparam int RUN_LIMIT = 30000;
  localparam int MARCH_CYCLES = 10 * 512 * 2 * 2;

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
  logic [7:0]  scan_out;
  logic [8:0]  eligible_queue;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        notify_ready;
  logic        eligible_valid;

  string macros [10] = '{"NF", "EF", "P", "C1", "C2", "C3", "L1", "L2", "D", "MV"};
  logic [11:0] expected_status;
  logic [31:0] status;
  logic [3:0] captured_ir;
  int errors;
  int cycles;
  realtime started;

  hogfish dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .notify_valid   (1'b0),
    .notify_ready   (notify_ready),
    .notify_dequeue (1'b0),
    .notify_queue   (9'd0),
    .notify_length  (14'd0),
    .eligible_valid (eligible_valid),
    .eligible_ready (1'b1),
    .eligible_queue (eligible_queue),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_enable     (tdo_enable),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  hogfish_tap_tester tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  initial begin
    #5ms;
    $display("MBIST: FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

  task automatic fail(input string message);
    errors++;
    $display("MBIST: ERROR %s at %0.1f us", message, $realtime / 1us);
  endtask

  // Count clk cycles until notify_ready rises
  task automatic wait_sweep(input string what);
    cycles = 0;
    while (notify_ready !== 1'b1 && cycles < SWEEP_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (notify_ready !== 1'b1) begin
      fail($sformatf("notify_ready is %b %0d cycles after %s", notify_ready, cycles, what));
    end else begin
      $display("MBIST: sweep done %0d cycles after %s", cycles, what);
    end
  endtask

  task automatic read_status();
    tap.shift_ir(IR_MBIST_STATUS, captured_ir);
    tap.shift_dr(32'd0, 12, status);
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("status=%h", expected_status)) begin
      expected_status = 12'h001;
    end

    // Reset, then let the initialisation sweep finish
    tap.reset();
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_sweep("reset");

    // Start MBIST through the TAP and poll its status
    tap.shift_ir(IR_MBIST_RUN, captured_ir);
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("instruction register captured %b", captured_ir));
    end
    started = $realtime;
    $display("MBIST: MBIST_RUN loaded at %0.1f us", started / 1us);
    status = '0;
    while (status[0] !== 1'b1 && $realtime - started < RUN_LIMIT * CLK_PERIOD) begin
      repeat (200) @(posedge tck);
      read_status();
      $display("MBIST: status %h at %0.1f us", status[11:0], $realtime / 1us);
    end
    $display("MBIST: done seen %0.0f clk cycles after the start", ($realtime - started) / CLK_PERIOD);
    for (int macro = 0; macro < 10; macro++) begin
      if (status[2 + macro] === 1'b1) begin
        $display("MBIST: macro %s reported failing", macros[macro]);
      end
    end
    if (status !== {20'd0, expected_status}) begin
      fail($sformatf("status %h, expected %h", status[11:0], expected_status));
    end

    // March C- takes ten operations an address, over 512 addresses, two backgrounds and two ports
    if (status[0] === 1'b1 && $realtime - started < MARCH_CYCLES * CLK_PERIOD) begin
      fail($sformatf("done after fewer than the %0d cycles of a whole run", MARCH_CYCLES));
    end

    // Leave MBIST and check that the core stays held until a core reset and its sweep
    tap.shift_ir(IR_BYPASS, captured_ir);
    repeat (200) @(posedge clk);
    if (notify_ready !== 1'b0 || eligible_valid !== 1'b0) begin
      fail($sformatf("notify_ready %b, eligible_valid %b after leaving MBIST", notify_ready, eligible_valid));
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_sweep("the core reset that ends the hold");
    if (eligible_valid !== 1'b0) begin
      fail($sformatf("eligible_valid %b after the sweep", eligible_valid));
    end

    if (errors != 0) begin
      $display("MBIST: FAIL (%0d errors, status %h)", errors, status[11:0]);
      $fatal(1, "errors");
    end
    $display("MBIST: PASS (status %h)", status[11:0]);
    $finish;
  end

endmodule

// Scan shift testbench

/* verilator lint_off UNUSEDSIGNAL */

`timescale 1ns / 1ps

module hogfish_scan_tb;

  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int SWEEP_LIMIT = 600;
  localparam int MAX_CYCLES = 1 << 16;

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
  logic [8:0]  eligible_queue;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        notify_ready;
  logic        eligible_valid;
  logic        ring_out_valid;

  logic [23:0] vectors [MAX_CYCLES];
  int cycles;
  int load_cycles;
  int expected_checks;
  int checks;
  int mismatches;
  int errors;
  int cycles_waited;
  int chain_mismatches [8];
  string vector_file;
  logic [3:0] captured;
  logic [3:0] instruction;

  hogfish dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .notify_valid   (1'b0),
    .notify_ready   (notify_ready),
    .notify_dequeue (1'b0),
    .notify_queue   (9'd0),
    .notify_length  (14'd0),
    .eligible_valid (eligible_valid),
    .eligible_ready (1'b0),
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

  // The tester runs all three clocks at 20 MHz, in phase
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    tck = 1'b0;
    forever begin
      #25ns;
      clk = ~clk;
      ring_clk = ~ring_clk;
      tck = ~tck;
    end
  end

  initial begin
    #100ms;
    $display("Scan shift: FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mismatches = 0;
    errors = 0;
    checks = 0;
    for (int i = 0; i < 8; i++) begin
      chain_mismatches[i] = 0;
    end

    // Read the vectors
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("load=%d", load_cycles) || !$value$plusargs("checks=%d", expected_checks)) begin
      $display("Scan shift: FAIL (give +vectors, +cycles, +load and +checks)");
      $fatal(1, "missing plusargs");
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);
    $display("Scan shift: %0d cycles from %s, %0d a load", cycles, vector_file, load_cycles);

    // Select scan mode through the TAP while the resets are held
    if (!$value$plusargs("instruction=%b", instruction)) begin
      instruction = IR_SCAN_MODE;
    end
    tap.reset();
    tap.shift_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      $display("Scan shift: instruction register captured %b, expected 0001", captured);
      errors++;
    end
    $display("Scan shift: instruction %b loaded at %0.1f us", instruction, $realtime / 1us);

    // Release the reset pins, which drive the domain resets directly in scan mode
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(negedge clk);

    // Apply each cycle's scan inputs after the rising edge and strobe the outputs before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [7:0] expected;
      logic [7:0] mask;
      @(posedge clk);
      #5ns;
      scan_in = vectors[cycle][23:16];
      #30ns;
      expected = vectors[cycle][15:8];
      mask = vectors[cycle][7:0];
      for (int chain = 0; chain < 8; chain++) begin
        if (mask[chain]) begin
          checks++;
          if (scan_out[chain] !== expected[chain]) begin
            mismatches++;
            chain_mismatches[chain]++;
            if (mismatches <= 20) begin
              $display("Scan shift: cycle %0d chain %0d scan_out %b, expected %b", cycle, chain, scan_out[chain],
                       expected[chain]);
            end
          end
        end
      end
      if ((cycle + 1) % load_cycles == 0) begin
        $display("Scan shift: load %0d of %0d done at %0.1f us, %0d bits checked, %0d mismatches",
                 (cycle + 1) / load_cycles, cycles / load_cycles, $realtime / 1us, checks, mismatches);
      end
    end

    // Report the shift
    for (int chain = 0; chain < 8; chain++) begin
      if (chain_mismatches[chain] != 0) begin
        $display("Scan shift: chain %0d has %0d mismatches", chain, chain_mismatches[chain]);
      end
    end
    if (checks != expected_checks) begin
      $display("Scan shift: %0d bits checked, expected %0d", checks, expected_checks);
      errors++;
    end

    // Leave scan mode and check that core and ring stay held until their reset pins pulse
    @(negedge clk);
    scan_en = 1'b0;
    tap.shift_ir(IR_BYPASS, captured);
    repeat (100) @(posedge clk);
    if (notify_ready !== 1'b0 || eligible_valid !== 1'b0 || ring_out_valid !== 1'b0) begin
      $display("Scan shift: notify_ready %b, eligible_valid %b, ring_out_valid %b after leaving scan mode",
               notify_ready, eligible_valid, ring_out_valid);
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    cycles_waited = 0;
    while (notify_ready !== 1'b1 && cycles_waited < SWEEP_LIMIT) begin
      @(posedge clk);
      cycles_waited++;
      if (eligible_valid !== 1'b0) begin
        $display("Scan shift: eligible_valid %b during the sweep after scan mode", eligible_valid);
        errors++;
      end
    end
    if (notify_ready !== 1'b1) begin
      $display("Scan shift: notify_ready %b %0d cycles after the core reset that ends the hold", notify_ready,
               cycles_waited);
      errors++;
    end else begin
      $display("Scan shift: left scan mode, sweep done %0d cycles after the core reset", cycles_waited);
    end

    if (mismatches != 0 || errors != 0) begin
      $display("Scan shift: FAIL (%0d of %0d unloaded bits wrong, %0d other errors)", mismatches, checks, errors);
      $fatal(1, "scan shift");
    end
    $display("Scan shift: PASS (%0d unloaded bits checked on 8 chains)", checks);
    $finish;
  end

endmodule

// Hogfish-SHP shaping eligibility engine

module hogfish #(
  parameter int GROUPS = hogfish_pkg::GROUPS_DEFAULT
) (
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

  logic test_mode;
  logic core_hold;
  logic scan_hold;
  logic memory_hold;
  logic ring_hold;
  logic core_rst_n;
  logic ring_reset_n;
  logic tap_rst_n;
  logic bist_rst_n;
  logic init_done;

  logic clk_wheel;
  logic clk_engine;
  logic clk_bist;
  logic wheel_enable;
  logic engine_enable;
  logic bist_running;
  logic cfg_pending;

  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        request_open;
  logic        core_ready;
  logic        response_valid;
  logic [31:0] response_rdata;

  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_address;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;

  logic       bist_enable;
  logic       bist_port_b;
  logic       bist_read;
  logic       bist_write;
  logic [8:0] bist_address;
  logic       bist_data;
  logic [9:0] bist_fail;

  logic       mbist_start_tck;
  logic       tap_reset_tck;
  logic       mbist_start;
  logic       mbist_abort;
  logic       mbist_done;
  logic       mbist_fail;
  logic [9:0] mbist_fail_macro;
  logic       status_done_tck;
  logic       status_fail_tck;
  logic [9:0] status_fail_macro_tck;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  hogfish_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .hold        (core_hold),
    .reset_n_out (core_rst_n)
  );

  hogfish_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .test_mode   (test_mode),
    .hold        (ring_hold),
    .reset_n_out (ring_reset_n)
  );

  // Give MBIST and its TAP crossings a reset that only the scan hold reaches, so
  // that a controller state left by the last scan pattern never runs
  hogfish_reset_sync u_bist_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .hold        (scan_hold),
    .reset_n_out (bist_rst_n)
  );

  hogfish_reset_sync u_tap_reset (
    .clk         (tck),
    .reset_n_in  (trst_n),
    .test_mode   (1'b0),
    .hold        (1'b0),
    .reset_n_out (tap_rst_n)
  );

  // Root clock gates
  hogfish_clocking u_clocking (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wheel_enable  (wheel_enable),
    .engine_enable (engine_enable | cfg_pending | bist_running),
    .bist_enable   (bist_running),
    .clk_wheel     (clk_wheel),
    .clk_engine    (clk_engine),
    .clk_bist      (clk_bist)
  );

  // Keep the macros disabled from scan mode until the core reset that must follow it. A request left in the
  // macro pin registers by the last scan pattern is then cleared by that reset before any macro can act on it.
  assign memory_hold = test_mode | scan_hold;

  // Engine
  hogfish_engine #(
    .GROUPS (GROUPS)
  ) u_engine (
    .clk            (clk),
    .clk_wheel      (clk_wheel),
    .clk_engine     (clk_engine),
    .rst_n          (core_rst_n),
    .test_mode      (memory_hold),
    .notify_valid   (notify_valid),
    .notify_ready   (notify_ready),
    .notify_dequeue (notify_dequeue),
    .notify_queue   (notify_queue),
    .notify_length  (notify_length),
    .eligible_valid (eligible_valid),
    .eligible_ready (eligible_ready),
    .eligible_queue (eligible_queue),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .wheel_enable   (wheel_enable),
    .engine_enable  (engine_enable),
    .init_done      (init_done),
    .bist_enable    (bist_enable),
    .bist_port_b    (bist_port_b),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail)
  );

  // Register ring node
  hogfish_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_open    (request_open),
    .core_ready      (core_ready),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata)
  );

  // Ring to core crossing
  hogfish_ring_cross u_ring_cross (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_open    (request_open),
    .core_ready      (core_ready),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .engine_ready    (init_done),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .cfg_pending     (cfg_pending)
  );

  // Test access port
  hogfish_tap u_tap (
    .tck               (tck),
    .trst_n            (tap_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_enable        (tdo_enable),
    .rst_n_pin         (rst_n),
    .ring_rst_n_pin    (ring_rst_n),
    .status_done       (status_done_tck),
    .status_fail       (status_fail_tck),
    .status_fail_macro (status_fail_macro_tck),
    .test_mode         (test_mode),
    .mbist_start       (mbist_start_tck),
    .tap_reset         (tap_reset_tck),
    .core_hold         (core_hold),
    .scan_hold         (scan_hold),
    .ring_hold         (ring_hold)
  );

  // TAP crossings into the core clock
  hogfish_test_control u_test_control (
    .clk                   (clk),
    .rst_n                 (bist_rst_n),
    .tck                   (tck),
    .trst_n                (tap_rst_n),
    .mbist_start_tck       (mbist_start_tck),
    .tap_reset_tck         (tap_reset_tck),
    .mbist_start           (mbist_start),
    .mbist_abort           (mbist_abort),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail),
    .mbist_fail_macro      (mbist_fail_macro),
    .status_done_tck       (status_done_tck),
    .status_fail_tck       (status_fail_tck),
    .status_fail_macro_tck (status_fail_macro_tck)
  );

  // Memory BIST controller
  hogfish_mbist u_mbist (
    .clk          (clk),
    .clk_bist     (clk_bist),
    .rst_n        (bist_rst_n),
    .start        (mbist_start),
    .abort        (mbist_abort),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail),
    .running      (bist_running),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .fail_macro   (mbist_fail_macro)
  );

endmodule

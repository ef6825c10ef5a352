{
  "top": "hogfish",
  "files": [
    "rtl/hogfish_pkg.sv",
    "rtl/hogfish.sv",
    "rtl/hogfish_clock_gate.sv",
    "rtl/hogfish_clocking.sv",
    "rtl/hogfish_config.sv",
    "rtl/hogfish_credit.sv",
    "rtl/hogfish_engine.sv",
    "rtl/hogfish_intake.sv",
    "rtl/hogfish_link.sv",
    "rtl/hogfish_mbist.sv",
    "rtl/hogfish_mbist_collar.sv",
    "rtl/hogfish_mem_port.sv",
    "rtl/hogfish_mover.sv",
    "rtl/hogfish_output.sv",
    "rtl/hogfish_reset_sync.sv",
    "rtl/hogfish_ring_cross.sv",
    "rtl/hogfish_ring_node.sv",
    "rtl/hogfish_ring_ops.sv",
    "rtl/hogfish_sequencer.sv",
    "rtl/hogfish_server.sv",
    "rtl/hogfish_sram_1p.sv",
    "rtl/hogfish_sram_2p.sv",
    "rtl/hogfish_sync.sv",
    "rtl/hogfish_tap.sv",
    "rtl/hogfish_test_control.sv",
    "rtl/hogfish_test_register.sv",
    "rtl/hogfish_time_base.sv",
    "rtl/hogfish_wheel.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "hogfish_tb",
    "files": [
      "tb/hogfish_probes.sv",
      "tb/hogfish_model.sv",
      "tb/hogfish_ring_master.sv",
      "tb/hogfish_tap_driver.sv",
      "tb/hogfish_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=rate_change",
      "+test=latency",
      "+test=backpressure",
      "+test=resets",
      "+test=ring_config",
      "+test=tap_mbist",
      "+test=ring_hazards",
      "+test=wrap",
      "+test=one_group"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hogfish_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hogfish_func.sdc",
      "constraints/hogfish_shift.sdc",
      "constraints/hogfish_capture.sdc",
      "constraints/hogfish_mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "hogfish",
  "files": [
    "build/eco/src/rtl/hogfish_pkg.sv",
    "build/eco/src/rtl/hogfish.sv",
    "build/eco/src/rtl/hogfish_clock_gate.sv",
    "build/eco/src/rtl/hogfish_clocking.sv",
    "build/eco/src/rtl/hogfish_config.sv",
    "build/eco/src/rtl/hogfish_credit.sv",
    "build/eco/src/rtl/hogfish_engine.sv",
    "build/eco/src/rtl/hogfish_intake.sv",
    "build/eco/src/rtl/hogfish_link.sv",
    "build/eco/src/rtl/hogfish_mbist.sv",
    "build/eco/src/rtl/hogfish_mbist_collar.sv",
    "build/eco/src/rtl/hogfish_mem_port.sv",
    "build/eco/src/rtl/hogfish_mover.sv",
    "build/eco/src/rtl/hogfish_output.sv",
    "build/eco/src/rtl/hogfish_reset_sync.sv",
    "build/eco/src/rtl/hogfish_ring_cross.sv",
    "build/eco/src/rtl/hogfish_ring_node.sv",
    "build/eco/src/rtl/hogfish_ring_ops.sv",
    "build/eco/src/rtl/hogfish_sequencer.sv",
    "build/eco/src/rtl/hogfish_server.sv",
    "build/eco/src/rtl/hogfish_sram_1p.sv",
    "build/eco/src/rtl/hogfish_sram_2p.sv",
    "build/eco/src/rtl/hogfish_sync.sv",
    "build/eco/src/rtl/hogfish_tap.sv",
    "build/eco/src/rtl/hogfish_test_control.sv",
    "build/eco/src/rtl/hogfish_test_register.sv",
    "build/eco/src/rtl/hogfish_time_base.sv",
    "build/eco/src/rtl/hogfish_wheel.sv"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/tb/hogfish_probes.sv",
      "build/eco/src/tb/hogfish_model.sv",
      "build/eco/src/tb/hogfish_ring_master.sv",
      "build/eco/src/tb/hogfish_tap_driver.sv",
      "build/eco/src/tb/hogfish_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/tb/hogfish_model.sv",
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

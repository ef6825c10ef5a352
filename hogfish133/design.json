{
  "top": "hogfish",
  "files": [
    "build/hogfish133/src/rtl/hogfish_pkg.sv",
    "build/hogfish133/src/rtl/hogfish.sv",
    "build/hogfish133/src/rtl/hogfish_clock_gate.sv",
    "build/hogfish133/src/rtl/hogfish_clocking.sv",
    "build/hogfish133/src/rtl/hogfish_config.sv",
    "build/hogfish133/src/rtl/hogfish_credit.sv",
    "build/hogfish133/src/rtl/hogfish_engine.sv",
    "build/hogfish133/src/rtl/hogfish_intake.sv",
    "build/hogfish133/src/rtl/hogfish_link.sv",
    "build/hogfish133/src/rtl/hogfish_mbist.sv",
    "build/hogfish133/src/rtl/hogfish_mbist_collar.sv",
    "build/hogfish133/src/rtl/hogfish_mem_port.sv",
    "build/hogfish133/src/rtl/hogfish_mover.sv",
    "build/hogfish133/src/rtl/hogfish_output.sv",
    "build/hogfish133/src/rtl/hogfish_reset_sync.sv",
    "build/hogfish133/src/rtl/hogfish_ring_cross.sv",
    "build/hogfish133/src/rtl/hogfish_ring_node.sv",
    "build/hogfish133/src/rtl/hogfish_ring_ops.sv",
    "build/hogfish133/src/rtl/hogfish_sequencer.sv",
    "build/hogfish133/src/rtl/hogfish_server.sv",
    "build/hogfish133/src/rtl/hogfish_sram_1p.sv",
    "build/hogfish133/src/rtl/hogfish_sram_2p.sv",
    "build/hogfish133/src/rtl/hogfish_sync.sv",
    "build/hogfish133/src/rtl/hogfish_tap.sv",
    "build/hogfish133/src/rtl/hogfish_test_control.sv",
    "build/hogfish133/src/rtl/hogfish_test_register.sv",
    "build/hogfish133/src/rtl/hogfish_time_base.sv",
    "build/hogfish133/src/rtl/hogfish_wheel.sv"
  ],
  "inc": [
    "build/hogfish133/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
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
      "build/hogfish133/src/tb/hogfish_probes.sv",
      "build/hogfish133/src/tb/hogfish_model.sv",
      "build/hogfish133/src/tb/hogfish_ring_master.sv",
      "build/hogfish133/src/tb/hogfish_tap_driver.sv",
      "build/hogfish133/src/tb/hogfish_tb.sv"
    ],
    "inc": [
      "build/hogfish133/src/tb"
    ],
    "defines": {
      "HOGFISH_DUT": "hogfish",
      "HOGFISH_GROUPS": "44",
      "HOGFISH_VERSION": "32'h4853_2C03",
      "HOGFISH_IDCODE": "32'h1488_5001"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=7.5",
      "+test=idle +period_ns=7.5",
      "+test=random +seed=1 +period_ns=7.5",
      "+test=rate_change +period_ns=7.5",
      "+test=latency +period_ns=7.5",
      "+test=backpressure +period_ns=7.5",
      "+test=resets +period_ns=7.5",
      "+test=ring_config +period_ns=7.5",
      "+test=tap_mbist +period_ns=7.5",
      "+test=ring_hazards +period_ns=7.5",
      "+test=wrap +period_ns=7.5",
      "+test=one_group +period_ns=7.5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/hogfish133/src/tb/hogfish_model.sv",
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
      "constraints/hogfish133_func.sdc",
      "constraints/hogfish133_shift.sdc",
      "constraints/hogfish133_capture.sdc",
      "constraints/hogfish133_mbist.sdc"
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

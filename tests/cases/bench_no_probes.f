+define+FUNCTIONAL
rtl/hogfish_pkg.sv
rtl/hogfish_sync.sv
rtl/hogfish_reset_sync.sv
rtl/hogfish_clock_gate.sv
rtl/hogfish_clocking.sv
rtl/hogfish_mbist_collar.sv
rtl/hogfish_sram_1p.sv
rtl/hogfish_sram_2p.sv
rtl/hogfish_mem_port.sv
rtl/hogfish_intake.sv
rtl/hogfish_output.sv
rtl/hogfish_time_base.sv
rtl/hogfish_wheel.sv
rtl/hogfish_server.sv
rtl/hogfish_credit.sv
rtl/hogfish_link.sv
rtl/hogfish_ring_ops.sv
rtl/hogfish_mover.sv
rtl/hogfish_config.sv
rtl/hogfish_sequencer.sv
rtl/hogfish_engine.sv
rtl/hogfish_mbist.sv
rtl/hogfish_ring_node.sv
rtl/hogfish_ring_cross.sv
rtl/hogfish_tap.sv
rtl/hogfish_test_control.sv
rtl/hogfish_test_register.sv
rtl/hogfish.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
tb/hogfish_probes.sv
tb/hogfish_model.sv
tb/hogfish_ring_master.sv
tb/hogfish_tap_driver.sv
tb/hogfish_tb.sv

# Hand-off SDC line naming a flop that the netlist lacks
set_case_analysis 0 [get_pins {u_tap.test_mode_missing$_DFF_PN0_/Q}]

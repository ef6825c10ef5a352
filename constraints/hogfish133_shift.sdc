# Hogfish-SHP 133 scan shift mode

# Tester clocks, one in-phase source for both scanned domains so that the chains
# are timed across the lockup latches
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# SCAN_MODE stays loaded in the TAP while the chains shift
set_case_analysis 1 [get_pins u_tap.u_test_mode.u_buffer/X]

# The scan session flag is set at the first TCK edge under SCAN_MODE and stays set until the core reset that
# follows scan mode, so it is 1 in this mode
set_case_analysis 1 [get_pins u_tap.u_scan_core.u_buffer/X]

source constraints/hogfish133_common.sdc

# Scan pins, scan enable among them: it is timed as data here rather than held by
# case analysis, because its tree to every scan flop must settle within the budget
set outside [at_mean_arrival clk]
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 25.0 $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max 25.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

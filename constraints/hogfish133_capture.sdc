# Hogfish-SHP 133 scan capture mode

# Core clock
create_clock -name clk -period 7.5 [get_ports clk]

# Register ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# TAP clock
create_clock -name tck -period 50.0 [get_ports tck]

# Capture pulses are given with scan enable low
set_case_analysis 0 [get_ports scan_en]

# SCAN_MODE stays loaded in the TAP through capture, which bypasses the reset synchronizers and holds the memories
set_case_analysis 1 [get_pins u_tap.u_test_mode.u_buffer/X]

# The scan session flag is set at the first TCK edge under SCAN_MODE and stays set until the core reset that
# follows scan mode, so it is 1 in this mode
set_case_analysis 1 [get_pins u_tap.u_scan_core.u_buffer/X]

source constraints/hogfish133_common.sdc

# The ring node and the core exchange a four-phase handshake whose data are held
# stable while the request is open, so each synchronizer path is bounded to one
# core period and has no hold check
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan pins carry no data outside shift, and get the notification budget so that
# their paths stay timed
set outside [at_mean_arrival clk]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 3.3 $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max 3.3 $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out

# Hogfish-SHP 133 shared constraints

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set clock_ports [get_ports {clk ring_clk tck}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Notification interface
set outside [at_mean_arrival clk]
set notify_in [get_ports {notify_valid notify_dequeue notify_queue[*] notify_length[*]}]
set_input_delay {*}$outside -max 3.3 $notify_in
set_input_delay {*}$outside -min 0.0 $notify_in
set_output_delay {*}$outside -max 3.3 [get_ports notify_ready]
set_output_delay {*}$outside -min 0.0 [get_ports notify_ready]

# Eligible interface
set eligible_out [get_ports {eligible_valid eligible_queue[*]}]
set_input_delay {*}$outside -max 3.75 [get_ports eligible_ready]
set_input_delay {*}$outside -min 0.0 [get_ports eligible_ready]
set_output_delay {*}$outside -max 3.75 $eligible_out
set_output_delay {*}$outside -min 0.0 $eligible_out

# Register ring
set outside [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max 20.0 $ring_in
set_input_delay {*}$outside -min 0.0 $ring_in
set_output_delay {*}$outside -max 20.0 $ring_out
set_output_delay {*}$outside -min 0.0 $ring_out

# Test access port
set outside [at_mean_arrival tck]
set tap_in [get_ports {tms tdi}]
set tap_out [get_ports {tdo tdo_enable}]
set_input_delay {*}$outside -max 25.0 $tap_in
set_input_delay {*}$outside -min 0.0 $tap_in
set_output_delay {*}$outside -max 25.0 $tap_out
set_output_delay {*}$outside -min 0.0 $tap_out

# Resets are asserted at any time and released through synchronizers, so only
# the path to the first stage is bounded, to one core period
set resets [get_ports {rst_n ring_rst_n trst_n}]
set_max_delay 7.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings to and from the TAP pass through synchronizers or carry a level that
# is static while the core is held, so their delay is bounded to one core period
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

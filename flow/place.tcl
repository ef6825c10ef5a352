# Hogfish placement

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density $::env(PLACE_DENSITY)
set place_args $::env(PLACE_ARGS)

# Spread the cells once for wire length, to order the scan chains
global_placement -skip_io -density $density {*}$place_args
source flow/scan_stitch.tcl
global_connect

# Place again for timing with the chains and lockup latches in
global_placement -timing_driven -density $density {*}$place_args

# Stop on untimed ends, a misplaced macro or a loose supply pin
source flow/checks.tcl

# Buffer ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports

# Buffer scan enable at its pin too, which buffer_ports leaves alone because the
# functional constraints hold it at 0
insert_buffer -net scan_en -buffer_cell sg13g2_buf_8 -buffer_name scan_en_port -net_name scan_en_buffered
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement

# Repair again on legal places, since legalizing moves some cells far from where
# the first repair saw them
estimate_parasitics -placement
repair_design
detailed_placement

# Keep the slack as placed, for the logic designers
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $results/setup_unrepaired_slow.rpt
puts [format "Place: before setup repair, WNS %.3f ns, TNS %.2f ns at slow" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]

# Repair setup on the legal placement. Design repair only meets slew and load
# limits, and leaves single-strength gates driving long nets across the band,
# which swings the slack by 2 ns from one placer draw to the next
repair_timing -setup -setup_margin 0.0
source flow/ties.tcl

# Add the spare cells of a block whose settings name a plan. They go in after
# the chains, the repairs and the tie cleanup, which would take them apart, and
# are legalized and routed with the rest
if {[info exists ::env(SPARE_PLAN)]} {
    source flow/spares.tcl
}
detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at both corners with ideal clocks
estimate_parasitics -placement
check_setup -verbose > $results/check_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $results/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -digits 3 > $results/hold_fast.rpt
report_design_area

# Add the tool's own breakdown of late paths where it has one
if {[info exists ::env(PLACE_REPORTS)]} {
    source $::env(PLACE_REPORTS)
}
puts [format "Place: setup WNS %.3f ns, TNS %.2f ns at slow" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "Place: hold WNS %.3f ns at fast" [worst_slack -min -corner fast]]

write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v

# Hogfish global routing

set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Keep a reserve on Metal1 to Metal3, where the cells' pins crowd the tracks.
# Every wire between the bands passes the spine gap, which is full at larger
# reserves; the supplies keep to TopMetal1 and TopMetal2 above the signal layers
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 $::env(ROUTE_RESERVE_LOW)
set_global_routing_layer_adjustment Metal2-Metal3 $::env(ROUTE_RESERVE_LOW)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_RESERVE_HIGH)

global_route -congestion_iterations 50 -congestion_report_file $results/congestion.rpt -verbose

# Time the global routes as built
estimate_parasitics -global_routing
puts [format "Route: global routes as built, setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Keep a quarter of the slew and load limits in hand. Sign-off extracts at 1.12
# times the nominal capacitance of the router's rules, detailed routes run longer
# than the global ones, and the repair on routed wires only acts on broken limits
repair_design -slew_margin 25 -cap_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 100

# Repair setup, then hold at both corners, and route only the changed nets again;
# a route from scratch after repair lays new detours through the spine gap. A
# block may repair setup to a margin, where sign-off's extraction reads its
# long nets slower than the global routes do
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] && $::env(ROUTE_SETUP_MARGIN) ne "" ? $::env(ROUTE_SETUP_MARGIN) : 0.0}]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $results/congestion_repaired.rpt

# Repair antennas with diodes, 10% below the ratios
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_iterations 100
check_placement
global_connect
set antennas [check_antennas -report_file $results/antenna_global.rpt]

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $results/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -digits 3 > $results/hold_fast.rpt
report_design_area
puts "Route: $antennas antenna violations left on the global routes"
puts [format "Route: setup WNS %.3f ns, TNS %.2f ns at slow, %.3f ns at fast" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -max -corner fast]]
puts [format "Route: hold WNS %.3f ns at fast, %.3f ns at slow" [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

write_db $results/global_route.odb
write_def $results/global_route.def

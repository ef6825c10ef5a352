# Hogfish detailed routing

set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Repair timing on the extracted wires, where the router has a step of its own
if {[info exists ::env(ROUTE_REPAIR)]} {
    source $::env(ROUTE_REPAIR)
}

# Keep the loads a margin under their limits at the slow corner. Sign-off
# extracts that corner at 1.12 times the nominal capacitance of these rules,
# while the repair above acts only on limits broken at nominal, so drivers
# within 12% of a limit are sized up here and the nets of every cell that
# changed or moved are routed again
extract_parasitics -ext_model_file $rules -for_timing
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design -cap_margin 12 -slew_margin 12
detailed_placement
set moved 0
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
puts "Route: $moved cells changed or moved by the load margin, [dict size $rerouted] nets routed again"

# Fill the rows with plain fill cells, since decap cells break the kit's Metal1
# spacing rule, and let the router check and mend what the fill touches
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set report [open $results/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $results/antenna.rpt]
source flow/checks.tcl

write_db $results/route.odb
write_def $results/route.def

# Time the extracted wires at both corners
extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $results/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -digits 3 > $results/hold_fast.rpt
report_design_area
puts "Route: $markers routing violations, $antennas antenna violations"
puts [format "Route: setup WNS %.3f ns, TNS %.2f ns at slow, %.3f ns at fast" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -max -corner fast]]
puts [format "Route: hold WNS %.3f ns at fast, %.3f ns at slow" [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

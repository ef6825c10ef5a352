# Hogfish shift mode hold repair

set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Repair hold as the shift mode times it. One tester source clocks both scanned
# domains there, so the ring-to-core crossings, which carry no hold check in
# service, are timed as synchronous paths at the fast corner
estimate_parasitics -placement
puts [format "Clock: shift mode hold WNS %.3f ns at fast before repair" [worst_slack -min -corner fast]]
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -digits 3 > $results/hold_fast_shift.rpt
puts [format "Clock: shift mode hold WNS %.3f ns at fast, %.3f ns at slow" [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v

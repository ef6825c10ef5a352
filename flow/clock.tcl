# Hogfish clock tree

source flow/setup.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Build the trees; the kit's fanout limit of 8 binds the leaves too
set_cts_config -sink_clustering_size 8 -apply_ndr half
clock_tree_synthesis {*}$::env(CTS_ARGS)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $results/clock_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 30 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $results/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -sort_by_slack -digits 3 > $results/hold_fast.rpt
report_design_area
puts [format "Clock: setup WNS %.3f ns, TNS %.2f ns at slow" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "Clock: hold WNS %.3f ns, TNS %.2f ns at fast" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v

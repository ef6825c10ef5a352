# Hogfish placement ECO

source flow/setup.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Lock every placed cell, so that only new and resized cells move
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}

# Apply the edits, given as a list of OpenROAD commands
source $::env(ECO_FILE)

detailed_placement
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -digits 3 > $results/setup_slow.rpt
puts [format "ECO: setup WNS %.3f ns, TNS %.2f ns at slow" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]

write_db $results/eco.odb
write_def $results/eco.def
write_verilog $results/eco.v

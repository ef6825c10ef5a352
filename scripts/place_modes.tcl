# Placed timing of one mode

set mode $::env(MODE)
set results $::env(RESULTS_DIR)
set ::env(SDC_FILE) constraints/$::env(BLOCK)_$mode.sdc
source flow/setup.tcl

# Time the placed cells with ideal clocks, as the placement stage does
estimate_parasitics -placement
set setup [worst_slack -max -corner slow]
set total [total_negative_slack -max -corner slow]
puts [format "Place modes: %s setup WNS %.3f ns, TNS %.2f ns at slow" $mode $setup $total]

# Report the worst path into each part of the wheel and the descriptor address
set groups [dict create \
    stage1_due [get_pins -quiet -hierarchical *u_wheel.stage1_due*/D] \
    stage1_index [get_pins -quiet -hierarchical {*u_wheel.stage1_index*/D *u_wheel.stage1_valid*/D}] \
    stage2 [get_pins -quiet -hierarchical *u_wheel.stage2_*/D] \
    descriptor_address [get_pins -quiet -hierarchical *u_mem_d.*u_macro/A_ADDR*]]
set report [open $results/paths_$mode.rpt w]
dict for {name pins} $groups {
    if {![llength $pins]} {
        close $report
        error "no endpoints for $name"
    }
    set path [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 1]
    if {$path eq ""} {
        puts [format "Place modes: %s %s %d endpoints, none timed in this mode" $mode $name [llength $pins]]
        continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "Place modes: %s %s %d endpoints, worst %.3f ns from %s to %s" $mode $name [llength $pins] $slack $start $end]
    puts $report "# $name"
    close $report
    report_checks -path_delay max -corner slow -to $pins -fields {slew capacitance fanout} -digits 3 >> $results/paths_$mode.rpt
    set report [open $results/paths_$mode.rpt a]
}
close $report

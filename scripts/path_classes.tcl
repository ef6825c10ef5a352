# Worst paths by class

set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
set ::env(SDC_FILE) constraints/$::env(BLOCK)_$mode.sdc
set routed [expr {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
source flow/setup.tcl

# Time the placement with ideal clocks, or the routed layout with its tree and
# the parasitics that sign-off extracts
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(SPEF_DIR)/$::env(DESIGN_NAME)_${corner}_nofill.spef
    set wires "routed, parasitics without fill"
} else {
    estimate_parasitics -placement
    set wires "placed, ideal clocks"
}

# Classes of endpoints: every macro's read register, every macro's inputs, the
# wheel's tournament and the descriptor address, the credit bypass, the two
# FIFOs' logic and the eligible outputs
proc pins {patterns} {
    set found {}
    foreach pattern $patterns {
        set found [concat $found [get_pins -quiet -hierarchical $pattern]]
    }
    return $found
}
set classes [list]
foreach {name path} {
    nf u_engine.u_intake.u_mem_nf ef u_engine.u_output.u_mem_ef p u_engine.u_mem_p d u_engine.u_mem_d
    c1 u_engine.u_mem_c1 c2 u_engine.u_mem_c2 c3 u_engine.u_mem_c3 l1 u_engine.u_mem_l1 l2 u_engine.u_mem_l2
    mv u_engine.u_mem_mv
} {
    lappend classes "read_$name" [pins [list "$path.a_q*/D" "$path.b_q*/D"]]
    lappend classes "input_$name" [pins [list "$path.*u_macro/A_ADDR*" "$path.*u_macro/A_DIN*" "$path.*u_macro/A_BM*" \
        "$path.*u_macro/A_MEN" "$path.*u_macro/A_WEN" "$path.*u_macro/A_REN" "$path.*u_macro/B_ADDR*" "$path.*u_macro/B_DIN*" \
        "$path.*u_macro/B_BM*" "$path.*u_macro/B_MEN" "$path.*u_macro/B_WEN" "$path.*u_macro/B_REN"]]
}
lappend classes wheel_stage1 [pins {*u_wheel.stage1_*/D}]
lappend classes wheel_stage2 [pins {*u_wheel.stage2_*/D}]
lappend classes descriptor_address [pins {*u_mem_d.*u_macro/A_ADDR*}]
lappend classes credit_bypass [pins {*u_credit.result_a_word*/D *u_credit.result_b_word*/D *u_credit.decision_from_*/D *u_credit.notice_from_*/D}]
lappend classes notification_fifo [pins {*u_intake.*/D}]
lappend classes eligible_fifo [pins {*u_output.*/D}]
lappend classes eligible_outputs [get_ports {eligible_valid eligible_queue[*]}]
lappend classes notification_ready [get_ports notify_ready]

set report $results/paths_${mode}_$corner.rpt
file delete $report
puts [format "Paths: %s %s, %s, setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner $wires \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
foreach {name endpoints} $classes {
    if {![llength $endpoints]} {
        error "Paths: no endpoints for $name"
    }
    foreach {check kind} {max setup min hold} {
        set path [find_timing_paths -path_delay $check -corner $corner -to $endpoints -group_path_count 1]
        if {$path eq ""} {
            puts [format "Paths: %s %s %-20s %-5s untimed in this mode (%d endpoints)" $mode $corner $name $kind [llength $endpoints]]
            continue
        }
        puts [format "Paths: %s %s %-20s %-5s %7.3f ns from %s to %s" $mode $corner $name $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks -path_delay $check -corner $corner -to $endpoints -fields {slew capacitance fanout} -digits 3 >> $report
    }
}

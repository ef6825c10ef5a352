# Parasitic annotation check

# Every driver must be annotated, but for an output left open, which drives no
# wire
proc check_annotation {spef} {
    global results
    set report $results/annotation_[pid].txt
    report_parasitic_annotation -report_unannotated > $report
    set in [open $report]
    set text [read $in]
    close $in
    file delete $report
    if {![regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)} $text - count listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $text - partial]} {
        fail "no annotation report for $spef"
    }
    if {[llength $listed] != $count} { fail "the annotation report lists [llength $listed] of $count drivers" }
    set open_outputs 0
    foreach name $listed {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_nets -quiet -of_objects $pin] ni {"" NULL}} { fail "$spef leaves $name unannotated" }
        incr open_outputs
    }
    if {$partial} { fail "$spef leaves $partial drivers partly unannotated" }
    say "[file tail $spef] annotates every driver but $open_outputs open outputs"
}

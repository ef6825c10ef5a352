# Timing with the metal fill counted

set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc say {text} { puts "Fill timing: $text" }
proc fail {text} { say "FAIL ($::mode $::corner: $text)"; exit 1 }
source scripts/check_annotation.tcl

# Take the parasitics and the sign-off figures first, so that a missing one
# stops the run at once
if {![dict exists {slow 1 typ 1 fast 1} $corner]} { fail "no corner $corner" }
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
foreach bound {nofill fill} {
    set spef($bound) $::env(SPEF_DIR)/${design}_${corner}_$bound.spef
    if {![file exists $spef($bound)]} { fail "no parasitics $spef($bound)" }
}
set signoff_report $::env(SIGNOFF_REPORT)
if {![file exists $signoff_report]} { fail "no sign-off report $signoff_report to compare with" }
set in [open $signoff_report]
set report [read $in]
close $in
foreach check {setup hold} {
    set figure ${check}_slack_${mode}_${corner_name}_ns
    if {![regexp "\"$figure\": (\[-0-9.eE\]+)" $report - signoff($check)]} { fail "no $figure in $signoff_report" }
}
say "$mode mode, $corner corner ($corner_name), parasitics from $::env(SPEF_DIR)"

# Load one corner. The cells come from the platform's library, which sign-off
# reads, rather than from the kit's later revision.
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_def $::env(DEF_IN)

# Constrain the mode as sign-off does
read_spef $spef(nofill)
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner_name SIGNOFF_ROLE [dict get {slow slow typ typical fast fast} $corner] SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
source constraints/$::env(BLOCK)_$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst path to every endpoint. Recovery and clock gating setup count with
# setup, removal and clock gating hold with hold, as in the timer's own worst
# slack. An endpoint in several path groups keeps its worst path. Each group
# keeps as many paths as there are endpoints, unless FILL_TIMING_GROUP_PATHS
# sets fewer to see the endpoint check fail. Each path also keeps the capture
# clock's arrival as its check counts it (the required time before the setup
# or hold margin, clock pessimism removal and uncertainty included) and the
# arrival at its first pin, which starts the launch clock of a port.
set group_paths [expr {[info exists ::env(FILL_TIMING_GROUP_PATHS)] ? $::env(FILL_TIMING_GROUP_PATHS) : [sta::endpoint_count]}]
proc endpoint_paths {side} {
    set found [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count $::group_paths -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
            set capture [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]
            set first [get_property [lindex [get_property $end points] 0] arrival]
            dict set found $endpoint [list $slack [get_full_name [get_property $end startpoint]] [$end check_role] \
                $capture $first]
        }
    }
    return $found
}

# Launch clock arrival of each startpoint of the paths: at the clock pin of a
# register, latch or macro, on the edge that launches it, and at a port the
# arrival of its input delay, which counts from the clock. The pins are read
# only once every path is taken, because reading a pin's arrival can discard
# the paths that the timer holds.
proc launch_arrivals {found} {
    set arrivals [dict create]
    foreach {endpoint item} $found {
        lassign $item - start - - first
        if {[dict exists $arrivals $start]} continue
        if {[llength [get_ports -quiet $start]]} {
            dict set arrivals $start $first
            continue
        }
        set pin [get_pins $start]
        set clocks [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
        set arrival ""
        foreach clock $clocks {
            foreach edge [get_timing_edges -from $clock -to $pin] {
                set arc [lindex [$edge timing_arcs] 0]
                set arrival [get_property $clock arrival_max_[$arc from_edge_name]]
            }
        }
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "no launch clock arrival for the startpoint $start"
        }
        dict set arrivals $start $arrival
    }
    return $arrivals
}

# See that the paths reach every endpoint that the timer gives a slack, with
# that slack. Path search and the timer's own slack of a pin can part by a few
# femtoseconds, so they are held to within a picosecond.
proc check_endpoints {side found bound} {
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        # Tcl reads the timer's INF as a number
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6} { dict set slacks [get_full_name $pin] $slack }
    }
    if {[dict size $found] != [dict size $slacks]} {
        fail "[dict size $found] endpoints have $side paths $bound, but the timer gives [dict size $slacks] a slack"
    }
    set apart 0.0
    dict for {endpoint slack} $slacks {
        if {![dict exists $found $endpoint]} { fail "no $side path to $endpoint $bound" }
        set path_slack [lindex [dict get $found $endpoint] 0]
        if {abs($path_slack - $slack) > 0.001} {
            fail "the worst $side path to $endpoint has slack $path_slack $bound, the timer gives $slack"
        }
        set apart [expr {max($apart, abs($path_slack - $slack))}]
    }
    set worst [worst_slack -$side]
    set least [tcl::mathfunc::min {*}[lmap item [dict values $found] {lindex $item 0}]]
    if {abs($least - $worst) > 0.001} { fail "the worst endpoint $side slack $bound is $least ns, the timer's $worst ns" }
    say [format "%d %s endpoints %s, path slacks within %.3f ps of the timer's" [dict size $found] $side $bound \
        [expr {1000 * $apart}]]
    return $worst
}

# Read the parasitics again behind the constraints, as sign-off does, and time
# the lower bound
read_spef $spef(nofill)
check_annotation $spef(nofill)
foreach side {max min} {
    set paths(nofill,$side) [endpoint_paths $side]
    set wns(nofill,$side) [check_endpoints $side $paths(nofill,$side) "without fill"]
}
set launch(nofill) [launch_arrivals $paths(nofill,max)]

# Compare with the sign-off figures of the same layout
foreach {side check} {max setup min hold} {
    say [format "calibration %s %s %s WNS %.4f ns without fill, sign-off %.4f ns, %+.1f ps" \
        $mode $corner $check $wns(nofill,$side) $signoff($check) [expr {1000 * ($wns(nofill,$side) - $signoff($check))}]]
}

# Time the upper bound
read_spef $spef(fill)
check_annotation $spef(fill)
foreach side {max min} {
    set paths(fill,$side) [endpoint_paths $side]
    set wns(fill,$side) [check_endpoints $side $paths(fill,$side) "with fill"]
}
set launch(fill) [launch_arrivals $paths(fill,max)]
foreach {side check} {max setup min hold} {
    say [format "%s %s %s WNS %.4f ns without fill, %.4f ns with fill, %+.1f ps" $mode $corner $check \
        $wns(nofill,$side) $wns(fill,$side) [expr {1000 * ($wns(fill,$side) - $wns(nofill,$side))}]]
}

# The fill changes wires only, so both bounds must time the same endpoints
foreach side {max min} {
    set without [lsort [dict keys $paths(nofill,$side)]]
    set with [lsort [dict keys $paths(fill,$side)]]
    if {$without ne $with} { fail "the $side endpoints differ with and without fill" }
}

# Write the table, one endpoint a line, and the session's figures. The setup
# loss of each endpoint is split between its worst paths with and without the
# fill: the launch clock's later arrival, the capture clock's earlier arrival,
# and the data path with the setup margin, which is the rest.
set endpoints [lsort -unique [concat [dict keys $paths(nofill,max)] [dict keys $paths(nofill,min)]]]
set table [open $results/endpoints.tsv.part w]
puts $table [join {endpoint setup_check setup_nofill_ns setup_fill_ns setup_start_nofill setup_start_fill
    setup_launch_ns setup_capture_ns setup_data_ns
    hold_check hold_nofill_ns hold_fill_ns hold_start_nofill hold_start_fill} "\t"]
foreach endpoint $endpoints {
    set row [list $endpoint]
    foreach side {max min} {
        if {[dict exists $paths(nofill,$side) $endpoint]} {
            lassign [dict get $paths(nofill,$side) $endpoint] slack_nofill start_nofill - capture_nofill
            lassign [dict get $paths(fill,$side) $endpoint] slack_fill start_fill role capture_fill
            lappend row $role $slack_nofill $slack_fill $start_nofill $start_fill
            if {$side eq "max"} {
                set launch_part [expr {[dict get $launch(fill) $start_fill] - [dict get $launch(nofill) $start_nofill]}]
                set capture_part [expr {$capture_nofill - $capture_fill}]
                set data_part [expr {$slack_nofill - $slack_fill - $launch_part - $capture_part}]
                lappend row {*}[lmap part [list $launch_part $capture_part $data_part] {format %.6f $part}]
            }
        } else {
            lappend row - - - - -
            if {$side eq "max"} { lappend row - - - }
        }
    }
    puts $table [join $row "\t"]
}
close $table
file rename -force $results/endpoints.tsv.part $results/endpoints.tsv

set record [open $results/figures.json w]
puts $record [format {{
  "mode": "%s",
  "corner": "%s",
  "corner_name": "%s",
  "signoff_setup_ns": %.6f,
  "signoff_hold_ns": %.6f,
  "setup_nofill_ns": %.6f,
  "setup_fill_ns": %.6f,
  "hold_nofill_ns": %.6f,
  "hold_fill_ns": %.6f,
  "setup_endpoints": %d,
  "hold_endpoints": %d
}} $mode $corner $corner_name $signoff(setup) $signoff(hold) $wns(nofill,max) $wns(fill,max) \
    $wns(nofill,min) $wns(fill,min) [dict size $paths(nofill,max)] [dict size $paths(nofill,min)]]
close $record
say "$mode $corner: [dict size $paths(nofill,max)] setup and [dict size $paths(nofill,min)] hold endpoints written to $results/endpoints.tsv"

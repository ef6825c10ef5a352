# Timing with the metal fill counted

set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc say {text} { puts "Fill timing: $text" }
proc fail {text} { say "FAIL ($text)"; exit 1 }

# Take the fill list and the sign-off figures first, so that a missing one
# stops the run at once
set shapes_file $::env(FILL_SHAPES)
set shapes [open $shapes_file]
set fill_shapes [split [string trim [read $shapes]] "\n"]
close $shapes
if {![llength $fill_shapes]} { fail "$shapes_file holds no fill shapes" }
set signoff_report $::env(SIGNOFF_REPORT)
if {![file exists $signoff_report]} { fail "no sign-off report $signoff_report to compare with" }
set in [open $signoff_report]
set report [read $in]
close $in
say "$mode mode, $corner corner, [llength $fill_shapes] fill rectangles from $shapes_file"

# Load one corner. The cells come from the platform's library, which sign-off
# reads, rather than from the kit's later revision.
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

# Build the database from the DEF, as sign-off does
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
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract as sign-off does, with the cut resistances of the technology LEF, and
# scale to the corner
source scripts/lef_resistance.tcl
define_process_corner -ext_model_index 0 X
set factor [dict get {slow 1.12 fast 0.88} $corner]
proc extract {name} {
    global results rules factor
    extract_parasitics -ext_model_file $rules
    write_spef $results/${name}_nominal.spef
    exec python3 scripts/scale_spef.py $results/${name}_nominal.spef $results/$name.spef $factor
    file delete $results/${name}_nominal.spef
    return $results/$name.spef
}
set spef_bare [extract bare]
say "extracted without fill, capacitance scaled by $factor"

# Add the fill as special wires of a ground net. The extractor takes these as
# grounded neighbours and skips fill objects of the database, so the
# capacitance that it adds is an upper bound of what floating fill adds.
if {[$block findNet metal_fill] ne "NULL"} { fail "the layout already has a net metal_fill" }
set fill_net [odb::dbNet_create $block metal_fill]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outside 0
foreach shape $fill_shapes {
    lassign $shape layer_name x1 y1 x2 y2
    set x1 [expr {round($x1 * $units)}]
    set y1 [expr {round($y1 * $units)}]
    set x2 [expr {round($x2 * $units)}]
    set y2 [expr {round($y2 * $units)}]
    if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} { incr outside }
    if {![info exists layers($layer_name)]} {
        set layers($layer_name) [$tech findLayer $layer_name]
        if {$layers($layer_name) eq "NULL"} { fail "no layer $layer_name in the technology" }
    }
    odb::dbSBox_create $fill_wire $layers($layer_name) $x1 $y1 $x2 $y2 FILLWIRE
}
if {$outside} { fail "$outside fill rectangles reach outside the die, so the GDS does not line up with the DEF" }
say "added [llength [$fill_wire getWires]] fill rectangles to net metal_fill"
set spef_filled [extract filled]
say "extracted with fill"

# Total wire capacitance of each net, in pF, from the D_NET lines
proc net_capacitance {spef} {
    set in [open $spef]
    set names {}
    set found {}
    set section ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\*([A-Z_]+)} $line - keyword]} { set section $keyword }
        if {$section eq "D_NET"} {
            lassign $line - key total
            dict set found [expr {[dict exists $names $key] ? [dict get $names $key] : $key}] $total
            set section ""
        } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+) (\S+)$} $line - key name]} {
            dict set names $key [string map {\\ {}} $name]
        }
    }
    close $in
    return $found
}
set bare_caps [net_capacitance $spef_bare]
set filled_caps [net_capacitance $spef_filled]
set added_total 0.0
set bare_total 0.0
dict for {net total} $bare_caps {
    if {![dict exists $filled_caps $net]} { fail "$spef_filled has no net $net" }
    set bare_total [expr {$bare_total + $total}]
    set added_total [expr {$added_total + [dict get $filled_caps $net] - $total}]
}
say [format "fill adds %.1f pF to %.1f pF of wire capacitance (%.2f%%) over %d nets" \
    $added_total $bare_total [expr {100 * $added_total / $bare_total}] [dict size $bare_caps]]

# Grounded fill can only add capacitance. Less, or none, means that the fill
# overlaps the wires or was not seen at all.
if {$added_total <= 0} { fail [format "fill changes the wire capacitance by %.1f pF" $added_total] }

# Constrain the mode as sign-off does
read_spef $spef_bare
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner_name SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
source constraints/hogfish_$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every driver must be annotated, but for an output left open, which drives no
# wire
proc check_annotation {spef} {
    global results
    set report $results/annotation.txt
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

# Read the SPEF again behind the constraints, as sign-off does
read_spef $spef_bare
check_annotation $spef_bare
foreach side {max min} {
    set bare($side) [list [worst_slack -$side] [total_negative_slack -$side]]
}

# Compare with the sign-off figures of the same layout
foreach {side check} {max setup min hold} {
    set figure ${check}_slack_${mode}_${corner_name}_ns
    if {![regexp "\"$figure\": (\[-0-9.eE\]+)" $report - signed]} { fail "no $figure in $signoff_report" }
    set ours [lindex $bare($side) 0]
    say [format "calibration %s %s %s WNS %.4f ns without fill, sign-off %.4f ns, %+.1f ps" \
        $mode $corner $check $ours $signed [expr {1000 * ($ours - $signed)}]]
}

# Time again with the fill
read_spef $spef_filled
check_annotation $spef_filled
foreach side {max min} {
    set filled($side) [list [worst_slack -$side] [total_negative_slack -$side]]
}
foreach {side check} {max setup min hold} {
    lassign $bare($side) bare_wns bare_tns
    lassign $filled($side) filled_wns filled_tns
    say [format "%s %s %s WNS %.4f ns TNS %.4f ns without fill, WNS %.4f ns TNS %.4f ns with fill, %+.1f ps" \
        $mode $corner $check $bare_wns $bare_tns $filled_wns $filled_tns [expr {1000 * ($filled_wns - $bare_wns)}]]
}

# List the worst setup paths at the slow corner and the worst hold paths at the
# fast one, with what fill adds to each of their nets
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst {}
foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
    set nets {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            # The timer gives a port no net, the database does
            if {[get_property $pin direction] eq "input"} {
                lappend nets [[[$block findBTerm [get_full_name $pin]] getNet] getName]
            }
        } elseif {[get_property $pin direction] eq "output"} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
    lappend worst [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_property $end endpoint] $nets]
}

# Time each of those endpoints without fill
read_spef $spef_bare
set rank 0
foreach path $worst {
    lassign $path slack start endpoint nets
    incr rank
    set bare_end [lindex [find_timing_paths -to $endpoint -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    say [format "%s path %d, slack %.4f ns with fill, %.4f ns without, %s to %s" $check $rank $slack \
        [get_property $bare_end slack] $start [get_full_name $endpoint]]
    foreach net $nets {
        if {![dict exists $bare_caps $net] || ![dict exists $filled_caps $net]} { fail "no parasitics for net $net" }
        set before [expr {1000 * [dict get $bare_caps $net]}]
        set after [expr {1000 * [dict get $filled_caps $net]}]
        say [format "  net %s %.2f fF, %.2f fF with fill, %+.2f fF (%+.1f%%)" $net $before $after \
            [expr {$after - $before}] [expr {$before > 0 ? 100 * ($after - $before) / $before : 0}]]
    }
}

# Fill must leave every slack positive
foreach {side check} {max setup min hold} {
    if {[lindex $filled($side) 0] < 0} {
        fail [format "%s %s %s WNS %.4f ns with fill" $mode $corner $check [lindex $filled($side) 0]]
    }
}
file delete $spef_bare $spef_filled
say "PASS ($mode $corner, setup WNS [format %.4f [lindex $filled(max) 0]] ns, hold WNS [format %.4f [lindex $filled(min) 0]] ns with fill)"

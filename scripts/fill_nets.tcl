# Nets that fill keeps its distance from

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set slack_limit $::env(FILL_SLACK_NS)
set mode $::env(MODE)
set results $::env(RESULTS_DIR)
set fill_shapes [expr {[info exists ::env(FILL_SHAPES)] ? $::env(FILL_SHAPES) : ""}]
set clock_wide [expr {[info exists ::env(FILL_CLOCK_WIDE)] && $::env(FILL_CLOCK_WIDE) == 1}]

proc say {text} { puts "Fill nets: $text" }
proc fail {text} { say "FAIL ($text)"; exit 1 }

# Load the slow corner and the layout
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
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
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract as sign-off does, with the slow corner's capacitance
source scripts/lef_resistance.tcl
define_process_corner -ext_model_index 0 X
proc extract {name} {
    global results rules
    extract_parasitics -ext_model_file $rules
    write_spef $results/${name}_nominal.spef
    exec python3 scripts/scale_spef.py $results/${name}_nominal.spef $results/$name.spef 1.12
    file delete $results/${name}_nominal.spef
    return $results/$name.spef
}
set spef [extract nets_$mode]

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
set capacitance [net_capacitance $spef]

# Constrain the mode as sign-off does, and read the SPEF behind the constraints
foreach {name value} [list SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc constraints/$::env(BLOCK)_$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Take every net whose driver has less than the limit's setup slack. A
# driver's slack is the worst of all setup paths through its net, so a second
# path to an endpoint counts as well as the first, and the clock nets of those
# paths count too.
set all_drivers [dict create]
foreach port [get_ports -filter "direction==input" *] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} { dict set all_drivers $port [list [$net getName] [get_property $port slack_max]] }
}
foreach pin [get_pins -hierarchical -filter "direction==output" *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} { dict set all_drivers $pin [list [get_full_name $net] [get_property $pin slack_max]] }
}
set drivers [dict filter $all_drivers script {driver value} { expr {[lindex $value 1] < $slack_limit} }]

# The list must agree with the worst slack, and a mode with no path timed fails
set worst [worst_slack -max]
if {$worst > 1e6} { fail "$mode: no setup path is timed" }
if {($worst < $slack_limit) != ([dict size $drivers] > 0)} {
    fail "$mode: [dict size $drivers] nets under $slack_limit ns, but the worst slack is $worst ns"
}

# With an earlier fill given, time again with its rectangles as grounded
# wires, and note what each net's slack loses. A net that the fill takes under
# the limit joins the list.
set losses [dict create]
if {$fill_shapes ne ""} {
    if {[$block findNet metal_fill] ne "NULL"} { fail "the layout already has a net metal_fill" }
    set fill_net [odb::dbNet_create $block metal_fill]
    $fill_net setSpecial
    $fill_net setSigType GROUND
    set fill_wire [odb::dbSWire_create $fill_net ROUTED]
    set list [open $fill_shapes]
    set count 0
    while {[gets $list line] >= 0} {
        lassign $line layer_name x1 y1 x2 y2
        if {![info exists layers($layer_name)]} {
            set layers($layer_name) [$tech findLayer $layer_name]
            if {$layers($layer_name) eq "NULL"} { fail "no layer $layer_name in the technology" }
        }
        odb::dbSBox_create $fill_wire $layers($layer_name) $x1 $y1 $x2 $y2 FILLWIRE
        incr count
    }
    close $list
    if {!$count} { fail "$fill_shapes holds no fill" }
    set filled [extract filled_$mode]
    set filled_capacitance [net_capacitance $filled]
    read_spef $filled
    dict for {driver value} $all_drivers {
        set slack [get_property $driver slack_max]
        if {[lindex $value 1] < $slack_limit || $slack < $slack_limit} {
            dict set drivers $driver $value
            dict set losses $driver [expr {max(0.0, [lindex $value 1] - $slack)}]
        }
    }
    file delete $filled
    say [format "%s: %d fill rectangles of %s as grounded wires, worst slack %.4f ns, %.4f ns with them" \
        $mode $count $fill_shapes $worst [worst_slack -max]]
}

# With the clock keep-out on, every clock net joins the list whatever its
# slack, and the clock nets are written apart so that all of them are widened
set clock_nets [dict create]
set added 0
if {$clock_wide} {
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [string map {\\ {}} [$net getName]] 1
    }
    dict for {driver value} $all_drivers {
        if {[dict exists $clock_nets [string map {\\ {}} [lindex $value 0]]] && ![dict exists $drivers $driver]} {
            dict set drivers $driver $value
            incr added
        }
    }
}

# Write each net with its slack, its wire capacitance in fF without and with
# the earlier fill, and the slack that its worst path loses
set nets [dict create]
dict for {driver value} $drivers {
    lassign $value net slack
    if {![dict exists $capacitance $net]} { fail "no parasitics for net $net" }
    set before [expr {1000 * [dict get $capacitance $net]}]
    set after $before
    set loss 0.0
    if {[dict exists $losses $driver]} {
        if {![dict exists $filled_capacitance $net]} { fail "no parasitics with fill for net $net" }
        set after [expr {1000 * [dict get $filled_capacitance $net]}]
        set loss [dict get $losses $driver]
    }
    dict set nets $net [list $slack $before $after $loss]
}
set out [open $results/nets_$mode.txt w]
foreach net [lsort [dict keys $nets]] {
    puts $out [format "%s %.4f %.2f %.2f %.4f" $net {*}[dict get $nets $net]]
}
close $out
file delete $spef
say [format "%s: %d nets under %s ns, worst %.4f ns, to %s" $mode [expr {[dict size $nets] - $added}] $slack_limit $worst \
    $results/nets_$mode.txt]

if {$clock_wide} {
    set listed {}
    foreach net [lsort [dict keys $nets]] {
        if {[dict exists $clock_nets [string map {\\ {}} $net]]} { lappend listed $net }
    }
    if {![llength $listed]} { fail "$mode: no clock net in the list" }
    set out [open $results/clock_nets_$mode.txt w]
    puts $out [join $listed "\n"]
    close $out
    say [format "%s: %d clock nets, %d of them only for the clock keep-out, to %s" $mode [llength $listed] $added \
        $results/clock_nets_$mode.txt]
}

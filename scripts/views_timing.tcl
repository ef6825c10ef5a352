# Hand-off netlist timed with one mode's constraints and one corner's parasitics

set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set written [info exists ::env(SDC)]
set_thread_count 1

# Load one corner, with the cells of the kit, as the views were written, or of
# the platform, as sign-off reads them. The written constraints are timed as
# the integration notes tell the chip, with the fill's two bounds as two scenes
# of the corner.
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cells [dict get [list kit $kit/sg13g2_stdcell/lib platform $platform/lib] $::env(LIBRARY)]
set scenes [expr {$written ? {fill nofill} : {}}]
if {$written} { define_corners {*}$scenes }
foreach option [expr {$written ? [lmap scene $scenes {list -corner $scene}] : {{}}}] {
    read_liberty {*}$option $cells/sg13g2_stdcell_$corner_name.lib
    foreach macro $::env(MACROS) {
        read_liberty {*}$option $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
}

# Link the netlist over the platform's abstracts
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_verilog $views/$design.v
link_design $design
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach bound {fill nofill} {
    set spef($bound) $views/${design}_${corner}_$bound.spef
}

if {$written} {

    # Read the constraints alone, with no helper loaded
    puts "Timing: reading $::env(SDC)"
    read_sdc $::env(SDC)
    puts "Timing: read $::env(SDC)"

} else {

    # Constrain the mode as sign-off does, with the reference pins of the port
    # delays chosen under the lower bound, as the fill timing chooses them
    read_spef $spef(nofill)
    set ::clock_tree_built 1
    set role [dict get {slow slow typ typical fast fast} $corner]
    foreach {name value} [list SIGNOFF_CORNER $corner_name SIGNOFF_ROLE $role SIGNOFF_MODE $::env(MODE)] {
        set ::$name $value
        set ::env($name) $value
    }
    puts "Timing: reading sign-off's $::env(MODE) constraints"
    source constraints/$::env(BLOCK)_$::env(MODE).sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    puts "Timing: read sign-off's $::env(MODE) constraints"
}

# List the ports for the coverage check
foreach port [get_ports *] {
    puts "Timing: port [get_property $port name] [get_property $port direction]"
}

# List the outputs left open, such as the spare cells', which have no wire to annotate
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        puts "Timing: open output [get_full_name $pin]"
    }
}

# Worst slack of every endpoint under the parasitics read last
proc endpoint_slacks {} {
    set found [dict create]
    foreach pin [sta::endpoints] {
        set slacks {}
        foreach side {max min} {
            # Tcl reads the timer's INF as a number
            set slack [get_property $pin slack_$side]
            lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "-"}]
        }
        if {$slacks ne {- -}} { dict set found [get_full_name $pin] $slacks }
    }
    return $found
}

# Read the parasitics of each bound and report their annotation. With two
# scenes the report counts the first alone, so the views check holds both files
# to the same nets and connections.
foreach bound {fill nofill} {
    puts "Timing: reading $spef($bound)"
    if {$written} {
        read_spef -corner $bound $spef($bound)
    } else {
        read_spef $spef($bound)
    }
    puts "Timing: read $spef($bound)"
    if {$bound eq "fill" || !$written} {
        report_parasitic_annotation -report_unannotated
    }
    if {!$written} {
        set slacks($bound) [endpoint_slacks]
        set worst($bound) [list [worst_slack -max] [worst_slack -min]]
    }
}

# Take the worse of the two bounds
if {$written} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
} else {
    set setup [tcl::mathfunc::min [lindex $worst(fill) 0] [lindex $worst(nofill) 0]]
    set hold [tcl::mathfunc::min [lindex $worst(fill) 1] [lindex $worst(nofill) 1]]
}
puts [format "Timing: setup WNS %.4f ns, hold WNS %.4f ns" $setup $hold]

# Write the slack of every endpoint under each bound for the comparison with
# the fill timing
if {[info exists ::env(ENDPOINTS)]} {
    set table [open $::env(ENDPOINTS).part w]
    puts $table [join {endpoint setup_fill_ns setup_nofill_ns hold_fill_ns hold_nofill_ns} "\t"]
    dict for {endpoint filled} $slacks(fill) {
        if {![dict exists $slacks(nofill) $endpoint]} { error "no slack at $endpoint without fill" }
        set bare [dict get $slacks(nofill) $endpoint]
        puts $table [join [list $endpoint [lindex $filled 0] [lindex $bare 0] [lindex $filled 1] [lindex $bare 1]] "\t"]
    }
    close $table
    file rename -force $::env(ENDPOINTS).part $::env(ENDPOINTS)
    puts "Timing: [dict size $slacks(fill)] endpoints written to $::env(ENDPOINTS)"
}

# Clock insertion and skew by branch

set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# Load one corner, as sign-off does
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    source scripts/lef_resistance.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Walk a clock net down through buffers and inverters, and file each sink
# under its branch; a clock gate starts a branch of its own
proc walk {net branch} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $cell]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} { walk $gated [$inst getName] }
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} $cell]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { walk [$out getNet] $branch }
            }
        } else {
            set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
            lappend ::sinks($branch,$kind) "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set roots {clk ring_clk tck}
foreach port $roots {
    walk [[$block findBTerm $port] getNet] $port
}

# Name the gated branches after the plan
proc branch_name {branch} {
    if {[regexp {u_gate_([a-z]+)} $branch -> name]} { return $name }
    if {$branch eq "clk"} { return always }
    return $branch
}

proc arrivals {pins} {
    set late {}
    foreach name $pins {
        set pin [get_pins $name]
        lappend late [get_property $pin arrival_max_rise]
    }
    return [lsort -real $late]
}

puts "Clock branches at the $corner corner (late arrival of the rising edge, ns)"
puts [format "%-10s %-9s %6s %8s %8s %8s %8s" branch sinks count min mean max spread]
set branches [lsort -unique [lmap key [array names sinks] { lindex [split $key ,] 0 }]]
foreach branch $branches {
    foreach kind {register macro} {
        if {![info exists sinks($branch,$kind)]} continue
        set late [arrivals $sinks($branch,$kind)]
        set count [llength $late]
        set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
        set mean_of($branch,$kind) $mean
        puts [format "%-10s %-9s %6d %8.3f %8.3f %8.3f %8.3f" [branch_name $branch] $kind $count \
            [lindex $late 0] $mean [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
    }
}

# Tell how far ahead of its registers each branch clocks its macros
foreach branch $branches {
    if {[info exists mean_of($branch,macro)] && [info exists mean_of($branch,register)]} {
        puts [format "Clock: %s branch clocks its macros %.3f ns ahead of its registers at %s" \
            [branch_name $branch] [expr {$mean_of($branch,register) - $mean_of($branch,macro)}] $corner]
    }
}

# Skew across all registers of each clock, the gated branches included
foreach port $roots {
    set pins {}
    foreach branch $branches {
        if {$branch eq $port || ($port eq "clk" && [string match *u_gate_* $branch])} {
            if {[info exists sinks($branch,register)]} { lappend pins {*}$sinks($branch,register) }
        }
    }
    set late [arrivals $pins]
    puts [format "Clock: %s registers %.3f to %.3f ns, skew %.3f ns at %s" $port [lindex $late 0] [lindex $late end] \
        [expr {[lindex $late end] - [lindex $late 0]}] $corner]
}

# Judge the macro clock offset by the slack at the macro pins: an earlier clock
# lengthens the read paths and pays for input hold, and shortens input setup
set inputs {}
set outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[string match *CLK $name]} continue
        if {[$iterm isOutputSignal]} { lappend outputs $name } else { lappend inputs $name }
    }
}
proc worst {pins property} {
    set worst 1e30
    foreach name $pins {
        set slack [get_property [get_pins $name] $property]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
puts [format "Clock: macro inputs setup %.3f ns, hold %.3f ns; macro read paths setup %.3f ns, hold %.3f ns at %s" \
    [worst $inputs slack_max] [worst $inputs slack_min] [worst $outputs slack_max] [worst $outputs slack_min] $corner]

# Flow gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Find endpoints that no constraint times and registers without a clock. The
# spare flops of a block with spare cells are the only registers allowed none,
# since their clock pins are tied low from a tie cell of their own
tee -variable setup_messages { check_setup -verbose -unconstrained_endpoints -no_clock }
set spare_flops 0
if {[info exists ::env(SPARE_PLAN)]} {
    source $::env(SPARE_PLAN)
    tee -variable unclocked { check_setup -verbose -no_clock }
    foreach {line pin} [regexp -all -inline -line {^\s*(\S+)/CLK\s*$} $unclocked] {
        set inst [$block findInst $pin]
        if {$inst eq "NULL" || ![string match ${spare_prefix}* $pin] || ![$inst isDoNotTouch]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
        if {[[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} { incr spare_flops }
    }
}
foreach {line count kind} [regexp -all -inline {There (?:is|are) (\d+) (unconstrained endpoint|unclocked register)} $setup_messages] {
    if {$kind eq "unclocked register"} {
        set count [expr {$count - $spare_flops}]
        if {$count == 0} continue
    }
    lappend faults "$count ${kind}s"
}

# Hold each macro fixed, unrotated, on the manufacturing grid and inside the core
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [string tolower [$inst getPlacementStatus]], not fixed"
        continue
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "macro $name is turned to [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults [format "macro %s at (%.3f, %.3f) is off the %.3f um grid" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$grid / double($dbu)}]]
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name reaches outside the core"
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find macros that overlap each other
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name x0 y0 x1 y1
    foreach other [lrange $macros [expr {$i + 1}] end] {
        lassign $other other_name u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            lappend faults "macros $name and $other_name overlap"
        }
    }
}

# Every supply pin must sit on a supply net of its own kind
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $kind] net"
        }
    }
}

# Find grid shapes cut off from the taps; cells are judged by their pins above,
# since they stand off the rails until legalized
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend faults "supply net $net_name: $message"
    }
}

foreach fault $faults { puts "Gate: $fault" }
if {[llength $faults]} {
    error "[llength $faults] flow gate faults"
}
puts "Gate: constraints, macros and supply pins pass"

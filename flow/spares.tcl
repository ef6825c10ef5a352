# Spare cells

source $::env(SPARE_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stdcells [[ord::get_db] findLib sg13g2_stdcell]
set spare_tie [$stdcells findMaster sg13g2_tielo]

# Logic cells of the block: standard cells that are neither ties nor fill
proc logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isCore] && [$master getType] eq "CORE" && ![string match sg13g2_tie* [$master getName]]}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Find a module's median place from the centres of its logic cells
proc module_centre {path} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match "$path.*" [$inst getName]] || ![logic_cell $inst]} continue
        lassign [centre_of $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "Spares: no cell of $path to place its cluster by" }
    return [list [median $xs] [median $ys] [llength $xs]]
}

proc on_row {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

# Take each cluster's centre from the plan or from its module
set centres {}
foreach {cluster centre units reason} $spare_clusters {
    if {[llength $centre] == 2 && [string is double -strict [lindex $centre 0]] && [string is double -strict [lindex $centre 1]]} {
        set x [expr {round([lindex $centre 0] * $dbu)}]
        set y [expr {round([lindex $centre 1] * $dbu)}]
        set source "from the plan"
    } else {
        lassign [module_centre $centre] x y count
        set source "median of $count cells of $centre"
    }
    if {![on_row $x $y]} {
        error [format "Spares: centre of %s at (%.1f, %.1f) um lies on no row" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    dict set centres $cluster [list $x $y $units $reason $source]
}

# Hold every logic cell within reach of a centre, and measure along the rows too
set reach [expr {$spare_reach * $dbu}]
set worst {0 -}
set cells 0
set near 0
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    lassign [centre_of $inst] px py
    set straight inf
    set along inf
    dict for {cluster item} $centres {
        lassign $item x y
        set straight [expr {min($straight, hypot($px - $x, $py - $y))}]
        set along [expr {min($along, abs($px - $x) + abs($py - $y))}]
    }
    incr cells
    if {$along <= 300 * $dbu} { incr near }
    if {$straight > [lindex $worst 0]} { set worst [list $straight [$inst getName]] }
}
lassign $worst furthest furthest_cell
puts [format "Spares: %d logic cells within %.0f um of a cluster centre, %.1f%% within 300 um along rows and columns, the furthest %s" \
    $cells [expr {$furthest / $dbu}] [expr {100.0 * $near / $cells}] $furthest_cell]
if {$furthest > $reach} {
    error [format "Spares: %s lies %.0f um from the nearest cluster centre, over the plan's %.0f um" $furthest_cell [expr {$furthest / $dbu}] $spare_reach]
}

# Add the spares at their centres, each input tied low from a tie cell of the
# spare's own, and keep every repair off them. The flops' clock, data and reset
# pins are tied too, so they hold 0 and join no clock tree and no chain.
set spare_count 0
dict for {cluster item} $centres {
    lassign $item x y units reason source
    set counts {}
    foreach {cell count} $spare_unit {
        set master [$stdcells findMaster $cell]
        if {$master eq "NULL"} { error "Spares: no cell $cell in the library" }
        set count [expr {int(round($count * $units))}]
        set kind [regsub {^sg13g2_(.*)_\d+$} $cell {\1}]
        lappend counts "$count $kind"
        for {set n 0} {$n < $count} {incr n} {
            set name ${spare_prefix}${cluster}_${kind}_$n
            if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_tie_net] ne "NULL"} {
                error "Spares: $name is already in the design"
            }
            set inst [odb::dbInst_create $block $master $name]
            set tie [odb::dbInst_create $block $spare_tie ${name}_tie]
            set net [odb::dbNet_create $block ${name}_tie_net]
            [$tie findITerm L_LO] connect $net
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { $iterm connect $net }
            }
            foreach cell_inst [list $inst $tie] {
                $cell_inst setLocation $x $y
                $cell_inst setPlacementStatus PLACED
                $cell_inst setDoNotTouch 1
            }
            $net setDoNotTouch 1
            incr spare_count
        }
    }
    puts [format "Spares: %-9s %5.0f %5.0f um %s, %s: %s" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        $source [join $counts {, }] $reason]
}
puts "Spares: $spare_count spare cells in [dict size $centres] clusters, each with its own tie cell"

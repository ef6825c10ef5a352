# Hogfish functional ECO on the routed database

if {![file exists $::env(DB_IN)]} {
    error "ECO: no base database $::env(DB_IN); build the 1.0 layout first (make final)"
}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set lib [[ord::get_db] findLib sg13g2_stdcell]
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Note the start cells, their places and masters
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
puts "ECO: [dict size $start] cells in the base database"

# Stop as soon as a step has moved a start cell
proc check_start {step} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start $name]} continue
        lassign [dict get $::start $name] cell x y
        if {[list {*}[$inst getLocation]] ne [list $x $y]} { lappend moved "$name ($cell)" }
    }
    if {[llength $moved]} {
        error "ECO: $step moved [llength $moved] start cells, such as [join [lrange $moved 0 4] {, }]"
    }
}

global_route -start_incremental

# Read the patch
set records {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] \n] {
    if {$line ne ""} { lappend records [split $line \t] }
}
close $patch

proc master {name} {
    set cell [$::lib findMaster $name]
    if {$cell eq "NULL"} { error "ECO: no cell $name in the library" }
    return $cell
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# Follow an input port through the buffers that are its only load, so that new
# logic reads the port where the old logic did
proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "ECO: no port $name" }
    set net [$port getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
    }
    return $net
}

# Give each constant pin a tie cell of its own
set ties 0
proc tie_net {value} {
    set name "${::eco_prefix}tie_$::ties"
    incr ::ties
    set tie [odb::dbInst_create $::block [master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] $name]
    set net [new_net ${name}_net]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    lappend ::added $tie
    return $net
}

# Turn a reference of the patch into a net of the database
proc reference {kind args} {
    switch $kind {
        new { return [new_net [lindex $args 0]] }
        port { return [port_net [lindex $args 0]] }
        const { return [tie_net [lindex $args 0]] }
        inst {
            lassign $args name pin
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { error "ECO: the patch reads $name, which the base database lacks" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "ECO: $name has no pin $pin" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "${::eco_prefix}net_[$inst getName]_$pin"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "ECO: unknown reference $kind"
}

# Add the new registers as scan flops, each after a flop of its own clock
# branch in the shortest chain, so that no lockup latch is needed
set added {}
set old_nets {}
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
# The scan pin that a chain element's output feeds next: a scan flop's SCD, a
# lockup latch's D, or the input of the buffer that drives a scan output, found
# through the buffers, inverters and delay cells of the net
proc chain_next {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} { return $iterm }
        if {!([is_buffer $inst] || [string match sg13g2_inv_* [[$inst getMaster] getName]]) || $depth > 8} continue
        set out ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} { set out [$other getNet] }
        }
        if {$out eq "" || $out eq "NULL"} continue
        foreach port [$out getBTerms] {
            if {[string match scan_out* [$port getName]]} { return $iterm }
        }
        set found [chain_next $out [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}
proc chain_lengths {} {
    set lengths {}
    set members {}
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set net [port_net "scan_in\[$chain\]"]
        set length 0
        while {[set iterm [chain_next $net]] ne ""} {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ni {SCD D}} break
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                incr length
                dict set members [$inst getName] $chain
            }
            set net [[$inst findITerm Q] getNet]
        }
        lappend lengths $length
    }
    return [list $lengths $members]
}

set new_registers {}
foreach record $records {
    if {[lindex $record 0] ne "register"} continue
    lassign $record - name cell peer
    if {![dict exists $scan_twin $cell]} { error "ECO: new register $name is a $cell, which has no scan twin" }
    set peer_inst [$block findInst $peer]
    if {$peer eq "-" || $peer_inst eq "NULL"} { error "ECO: new register $name has no register of its clock in the base database" }
    set branch [odb::dbStringProperty_find $peer_inst scan_branch]
    if {$branch eq "NULL"} { error "ECO: new register $name would be clocked like $peer, which is in no scan chain" }
    # A chain may take the flop if the lengths then still differ by two at most;
    # the shortest such chain wins, then the flop nearest the peer
    lassign [chain_lengths] lengths members
    set open {}
    for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
        set after [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
        if {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after] <= 2} { lappend open $chain }
    }
    lassign [$peer_inst getLocation] px py
    set best ""
    foreach inst [$block getInsts] {
        set tag [odb::dbStringProperty_find $inst scan_branch]
        if {$tag eq "NULL" || [$tag getValue] ne [$branch getValue] || ![dict exists $members [$inst getName]]} continue
        set chain [dict get $members [$inst getName]]
        if {$chain ni $open} continue
        # The new flop joins this flop's clock leaf, which must keep within
        # the fanout limit
        if {[llength [[[$inst findITerm CLK] getNet] getITerms]] - 1 >= $eco_clock_fanout} continue
        lassign [$inst getLocation] x y
        set cost [list [lindex $lengths $chain] [expr {abs($x - $px) + abs($y - $py)}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
            ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
            set best $inst
            set best_cost $cost
            set shortest $chain
        }
    }
    if {$best eq ""} {
        error "ECO: new register $name fits no chain: no chain that keeps the lengths ($lengths) within two flops holds a flop of branch [$branch getValue] on a clock leaf with room"
    }
    set inst [odb::dbInst_create $block [master [dict get $scan_twin $cell]] $name]
    odb::dbStringProperty_create $inst scan_branch [$branch getValue]
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    set previous [[$best findITerm Q] getNet]
    set next [chain_next $previous]
    set output [new_net "${eco_prefix}net_${name}_Q"]
    [$inst findITerm Q] connect $output
    [$inst findITerm SCD] connect $previous
    $next disconnect
    $next connect $output
    lassign [$best getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    lappend new_registers $name
    puts "ECO: new register $name in chain $shortest after [$best getName]"
}

# Take the removed registers out of their chains
set removed_registers {}
foreach record $records {
    if {[lindex $record 0] ne "remove"} continue
    set name [lindex $record 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: register $name to remove is not in the base database" }
    set scan [$inst findITerm SCD]
    if {$scan ne "NULL"} {
        set previous [$scan getNet]
        set next [chain_next [[$inst findITerm Q] getNet]]
        if {$next eq ""} { error "ECO: register $name ends no chain link that can be closed" }
        $next disconnect
        $next connect $previous
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend old_nets [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
    lappend removed_registers $name
    puts "ECO: register $name removed"
}

# Copy the new cones
set copied [llength $added]
foreach record $records {
    if {[lindex $record 0] ne "cell"} continue
    lassign $record - name cell pin net
    set inst [odb::dbInst_create $block [master $cell] $name]
    [$inst findITerm $pin] connect [new_net $net]
    lappend added $inst
}
set copied [expr {[llength $added] - $copied}]
foreach record $records {
    if {[lindex $record 0] ne "pin"} continue
    set inst [$block findInst [lindex $record 1]]
    [$inst findITerm [lindex $record 2]] connect [reference {*}[lrange $record 3 end]]
}

# Drive each changed root from its new cone; an output port is driven through
# its own buffers, whose first input is the root
set roots 0
foreach record $records {
    if {[lindex $record 0] ne "root"} continue
    lassign $record - kind name pin
    set net [reference {*}[lrange $record 4 end]]
    if {$kind eq "port"} {
        set iterm ""
        set port_net [[$block findBTerm $name] getNet]
        while {[set driver [$port_net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]] && [llength [$port_net getITerms]] == 1} {
            set iterm [[$driver getInst] findITerm A]
            set port_net [$iterm getNet]
        }
        if {$iterm eq ""} { error "ECO: output port $name has no buffer to reconnect" }
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "ECO: root $name is not in the base database" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "ECO: root $name has no pin $pin" }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    incr roots
}
puts "ECO: $copied cells copied, $ties tie cells, $roots roots reconnected"

# Sweep the old logic that now drives nothing, buffers and ties included, and
# the antenna diodes on its nets
proc sweepable {inst} {
    set cell [[$inst getMaster] getName]
    expr {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && ![regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|fill|antenna)} $cell]}
}
set swept {}
set queue $old_nets
for {set k 0} {$k < [llength $queue]} {incr k} {
    set net [$block findNet [lindex $queue $k]]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            lappend diodes $inst
        } else {
            incr loads
        }
    }
    if {$loads || ($driver ne "" && ![sweepable $driver])} continue
    if {$driver ne ""} {
        set busy 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set busy 1 }
        }
        if {$busy} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [[$iterm getNet] getName] }
        }
        lappend swept [list [$driver getName] [[$driver getMaster] getName]]
        odb::dbInst_destroy $driver
    }
    foreach diode $diodes {
        lappend swept [list [$diode getName] [[$diode getMaster] getName]]
        odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
}
set kinds {}
foreach item $swept { dict incr kinds [regsub {_\d+$} [lindex $item 1] {}] }
puts "ECO: [llength $swept] old cells swept ([join [lmap {kind count} $kinds {expr {"$count $kind"}}] {, }])"

# Check that nothing of the patch is left open
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            error "ECO: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# Add the spare cells in their clusters, every input tied low from a tie cell of
# each spare's own; the flops' clock pins are tied too, so they stay off the clock tree
set spares {}
set spare_table {}
foreach {cluster x y units reason} $spare_clusters {
    set index 0
    set counts {}
    foreach {cell count} $spare_unit {
        set count [expr {int(round($count * $units))}]
        dict set counts $cell $count
        for {set n 0} {$n < $count} {incr n} {
            set name "${eco_prefix}spare_${cluster}_[regsub {^sg13g2_(.*)_\d+$} $cell {\1}]_$n"
            set inst [odb::dbInst_create $block [master $cell] $name]
            set tie [odb::dbInst_create $block [master sg13g2_tielo] ${name}_tie]
            set net [new_net ${name}_tie_net]
            [$tie findITerm L_LO] connect $net
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { $iterm connect $net }
            }
            $inst setDoNotTouch 1
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            foreach cell_inst [list $inst $tie] {
                $cell_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $cell_inst setPlacementStatus PLACED
            }
            lappend spares $inst $tie
            incr index
        }
    }
    lappend spare_table [list $cluster $x $y $index $counts $reason]
}

# Place each new cell among the drivers of its inputs and the loads of its
# output, first from the base cells alone, then over a few rounds with the new
# cells where the round before put them
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { lappend found [$other getInst] }
            }
        } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
            lappend found [$driver getInst]
        }
    }
    return $found
}
proc relax {rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set open 0
        foreach inst $::added {
            set sx 0
            set sy 0
            set n 0
            foreach peer [neighbours $inst] {
                if {[dict exists $::start [$peer getName]]} {
                    lassign [$peer getLocation] px py
                } elseif {[dict exists $::place $peer]} {
                    lassign [dict get $::place $peer] px py
                } else continue
                incr sx $px
                incr sy $py
                incr n
            }
            if {$n} {
                dict set ::place $inst [list [expr {$sx / $n}] [expr {$sy / $n}]]
            } elseif {![dict exists $::place $inst]} {
                incr open
            }
        }
        if {$round >= 20 && $open} { error "ECO: found no place for $open new cells" }
    }
}
set place {}
relax 30

# Read each old signal from the buffer of its tree nearest to the new cell.
# Clock pins keep the leaf of their peer, since the clock tree stays frozen.
proc buffer_tree {net} {
    set nets [list $net]
    for {set k 0} {$k < [llength $nets] && $k < 200} {incr k} {
        foreach iterm [[lindex $nets $k] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![dict exists $::start [$inst getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend nets $out }
        }
    }
    return $nets
}
set nearer 0
foreach inst $added {
    lassign [dict get $place $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || [$iterm isClocked] || $net eq "NULL" || [$net isSpecial] || [set driver [$net getFirstOutput]] eq "NULL"} continue
        if {![dict exists $start [[$driver getInst] getName]]} continue
        set best $net
        set best_distance ""
        foreach candidate [buffer_tree $net] {
            lassign [[[$candidate getFirstOutput] getInst] getLocation] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr nearer
        }
    }
}
relax 10
puts "ECO: $nearer new inputs read a nearer buffer of their signal"

# Take each place to the nearest fill cell, which marks a free site in a row.
# The legalizer would otherwise take a cell whose place lies on a macro, a
# blockage or a full stretch of rows to the nearest site cleared for another
# cell, which may lie hundreds of microns away.
set fill_bins {}
set bin [expr {20 * $dbu}]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
    lassign [$inst getLocation] x y
    dict lappend fill_bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
}
proc nearest_fill {x y} {
    set i0 [expr {$x / $::bin}]
    set j0 [expr {$y / $::bin}]
    set best ""
    for {set ring 0} {$ring < 40} {incr ring} {
        for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
            for {set j [expr {$j0 - $ring}]} {$j <= $j0 + $ring} {incr j} {
                if {max(abs($i - $i0), abs($j - $j0)) != $ring || ![dict exists $::fill_bins "$i $j"]} continue
                foreach fill [dict get $::fill_bins "$i $j"] {
                    lassign [$fill getLocation] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best [list $fx $fy]
                        set best_distance $distance
                    }
                }
            }
        }
        # A fill cell in a further ring can still be nearer than one found
        if {$best ne "" && $best_distance < $ring * $::bin} break
    }
    return $best
}
set unblocked 0
foreach inst $added {
    lassign [dict get $place $inst] x y
    set fill [nearest_fill $x $y]
    if {$fill eq ""} continue
    lassign $fill fx fy
    # The fill window below already frees a site this near
    if {abs($fx - $x) + abs($fy - $y) <= 10 * $dbu} continue
    dict set place $inst $fill
    incr unblocked
}
puts "ECO: $unblocked new cells taken to the nearest free site"

# Keep the new loads off the old paths: where a base net reaches a new cell
# further away than the reach below, a buffer on the free site nearest the
# driver takes all its new loads. Clock nets get no such buffer.
set isolated 0
set reach [expr {round($eco_isolate_reach * $dbu)}]
set loads {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || [$iterm isClocked] || $net eq "NULL" || [$net isSpecial] || [set driver [$net getFirstOutput]] eq "NULL"} continue
        if {[dict exists $start [[$driver getInst] getName]]} { dict lappend loads [$net getName] $iterm }
    }
}
dict for {name iterms} $loads {
    set net [$block findNet $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set far 0
    foreach iterm $iterms {
        lassign [dict get $place [$iterm getInst]] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} { set far 1 }
    }
    if {!$far} continue
    set buffer [odb::dbInst_create $block [master $eco_isolate_cell] "${eco_prefix}isolate_$isolated"]
    set output [new_net "${eco_prefix}isolate_${isolated}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    lappend added $buffer
    set fill [nearest_fill $dx $dy]
    if {$fill eq ""} { set fill [list $dx $dy] }
    dict set place $buffer $fill
    incr isolated
}
puts "ECO: $isolated base nets reach their new loads through a buffer of their own"

# Stop if a new cell other than a register's clock pin reads a clock net
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm isClocked] || [$net getSigType] ne "CLOCK"} continue
        error "ECO: new cell [$inst getName] reads clock net [$net getName] on pin [[$iterm getMTerm] getName]; the stage edits no clock tree"
    }
}
foreach inst $added {
    if {![dict exists $place $inst]} { error "ECO: found no place for [$inst getName]" }
    lassign [dict get $place $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clear the fill around each new cell and each spare cluster, and no more
set cleared {}
proc clear_fill {x0 y0 x1 y1} {
    for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
        for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
            if {![dict exists $::fill_bins "$i $j"]} continue
            set kept {}
            foreach fill [dict get $::fill_bins "$i $j"] {
                set box [$fill getBBox]
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend ::cleared [list [$fill getName] [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
                    odb::dbInst_destroy $fill
                } else {
                    lappend kept $fill
                }
            }
            dict set ::fill_bins "$i $j" $kept
        }
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $eco_fill_window reach rows
foreach inst $added {
    lassign [$inst getLocation] x y
    set half [expr {round($reach * $dbu) + [[$inst getMaster] getWidth]}]
    clear_fill [expr {$x - $half}] [expr {$y - $rows * $row_height}] [expr {$x + $half}] [expr {$y + ($rows + 1) * $row_height}]
}
lassign $spare_window half_x half_y
foreach item $spare_table {
    lassign $item cluster x y
    clear_fill [expr {round(($x - $half_x) * $dbu)}] [expr {round(($y - $half_y) * $dbu)}] \
        [expr {round(($x + $half_x) * $dbu)}] [expr {round(($y + $half_y) * $dbu)}]
}
puts "ECO: [llength $cleared] fill cells cleared"

# Place only the new cells: every start cell is locked around the legalizer
proc lock_start {status} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start $name] && [lindex [dict get $::start $name] 3] eq "PLACED"} {
            $inst setPlacementStatus $status
        }
    }
}
lock_start LOCKED
detailed_placement
lock_start PLACED
check_start "placement"

# Report how far the legalizer took new cells from their places
set far 0
set furthest {0 -}
foreach inst $added {
    lassign [dict get $place $inst] x y
    lassign [$inst getLocation] lx ly
    set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    if {abs($ly - $y) > 12 * $row_height} { incr far }
    if {$distance > [lindex $furthest 0]} { set furthest [list $distance [$inst getName]] }
}
puts [format "ECO: %d new cells placed over 12 rows from their places, the furthest %.0f um (%s)" $far {*}$furthest]
check_placement
global_connect

# Route the nets whose pins changed
proc touched_nets {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    return $nets
}
proc reroute {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
set touched [touched_nets [concat $added $spares]]
foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
reroute $touched
global_route -end_incremental -congestion_iterations 100
puts "ECO: [dict size $touched] nets routed again"

# Repair slew, load, setup and hold on the new logic at global route, with the
# start cells held where they are and as they are
proc hold_start {value} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start $name] && ![lindex [dict get $::start $name] 4]} {
            $inst setDoNotTouch $value
        }
    }
}
estimate_parasitics -global_routing
puts [format "ECO: as placed, setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
set before [llength [$block getInsts]]
global_route -start_incremental
hold_start 1
lock_start LOCKED
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
check_start "repair of slew and load"
repair_timing -setup -setup_margin $eco_setup_margin {*}$::env(ECO_REPAIR_ARGS)
repair_timing -hold -hold_margin $eco_hold_margin {*}$::env(ECO_REPAIR_ARGS)
hold_start 0
check_start "repair"
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] && [lsearch -exact $added $inst] < 0 && [lsearch -exact $spares $inst] < 0} { lappend repaired $inst }
}
detailed_placement
lock_start PLACED
check_start "placement of the repair"
reroute [touched_nets [concat $added $repaired]]
global_route -end_incremental -congestion_iterations 100
puts "ECO: repair added [llength $repaired] cells"
estimate_parasitics -global_routing
puts [format "ECO: as repaired, setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Repair antennas on the global routes of the touched nets
repair_antennas sg13g2_antennanp -ratio_margin 10
set diodes {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [string match sg13g2_antenna* [[$inst getMaster] getName]]} { lappend diodes $inst }
}
if {[llength $diodes]} {
    global_route -start_incremental
    lock_start LOCKED
    detailed_placement
    lock_start PLACED
    reroute [touched_nets $diodes]
    global_route -end_incremental -congestion_iterations 100
}
puts "ECO: [llength $diodes] antenna diodes"

# Route the touched nets in detail
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Repair timing on the extracted wires with the start cells held, where the
# router has a step of its own
if {[info exists ::env(ECO_ROUTE_REPAIR)]} {
    extract_parasitics -ext_model_file $rules -for_timing
    puts [format "ECO: as routed, setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
    hold_start 1
    lock_start LOCKED
    source $::env(ECO_ROUTE_REPAIR)
    lock_start PLACED
    hold_start 0
    check_start "repair on routed wires"
}

# Put back each cleared fill cell that no new cell overlaps, under its own name,
# and fill the rest of the gaps with names of the ECO's own
set occupied {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        dict lappend occupied "$i [expr {[$box yMin] / $bin}]" $box
    }
}
set restored 0
foreach item $cleared {
    lassign $item name cell x y orient
    set fill_master [master $cell]
    set x1 [expr {$x + [$fill_master getWidth]}]
    set y1 [expr {$y + [$fill_master getHeight]}]
    set free 1
    for {set i [expr {$x / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
        foreach j [list [expr {$y / $bin - 1}] [expr {$y / $bin}]] {
            if {![dict exists $occupied "$i $j"]} continue
            foreach box [dict get $occupied "$i $j"] {
                if {[$box xMax] > $x && [$box xMin] < $x1 && [$box yMax] > $y && [$box yMin] < $y1} { set free 0 }
            }
        }
    }
    if {!$free} continue
    set fill [odb::dbInst_create $block $fill_master $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    incr restored
}
puts "ECO: [expr {[llength $cleared] - $restored}] fill cells give way to new cells, $restored put back"
filler_placement -prefix ${eco_prefix}fill_ $fill_masters
global_connect
check_placement

# Let the router check and mend what the fill touches, and mend antennas with
# bridges until none is left
for {set round 1} {1} {incr round} {
    detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    set antennas [check_antennas -report_file $results/antenna.rpt]
    if {!$antennas || $round >= $eco_antenna_rounds} break
    puts "ECO: round $round left $antennas antenna violations"
    repair_antennas sg13g2_antennanp -jumper_only
}
set report [open $results/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report

# Prove that no start cell moved or changed, and list what left
check_start "routing"
set resized 0
set removed {}
foreach name [dict keys $start] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start $name] 0]} {
        incr resized
    }
}
set file [open $results/removed.txt w]
foreach name [lsort $removed] { puts $file $name }
close $file
set file [open $results/registers.txt w]
foreach name $new_registers { puts $file $name }
close $file

# A netlist reader refuses a cell and a net of one name
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [$block findNet [$inst getName]] ne "NULL"} {
        error "ECO: cell [$inst getName] has the name of a net"
    }
}

# Run the flow gates; the spare flops are the only registers allowed to
# have no clock, since their clock pins are tied
set spare_clocks {}
foreach inst $spares {
    if {[regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} { lappend spare_clocks [$inst getName] }
}
if {[catch {source flow/checks.tcl} message]} {
    tee -variable unclocked { check_setup -verbose -no_clock }
    set listed {}
    set others {}
    foreach {line pin} [regexp -all -inline -line {^\s*(\S+)/CLK\s*$} $unclocked] {
        lappend listed $pin
        if {[lsearch -exact $spare_clocks $pin] < 0} { lappend others $pin }
    }
    if {$faults ne [list "[llength $spare_clocks] unclocked registers"] || [llength $listed] != [llength $spare_clocks] || [llength $others]} {
        error "ECO: $message"
    }
    puts "Gate: the [llength $spare_clocks] unclocked registers are the spare flops, whose clock pins are tied"
}
write_db $results/eco.odb
write_def $results/eco.def

# Time the extracted wires at both corners
extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $results/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -digits 3 > $results/hold_fast.rpt
report_check_types -max_slew -max_capacitance -violators > $results/limits.rpt
set report [open $results/limits.rpt]
set limits [regexp -all -line {VIOLATED} [read $report]]
close $report
report_design_area

# Print the spares for the integration notes
foreach item $spare_table {
    lassign $item cluster x y count counts reason
    puts [format "ECO: spares %-9s %5.0f %5.0f um %3d cells: %s" $cluster $x $y $count \
        [join [lmap {cell n} $counts {expr {"$n [regsub {^sg13g2_} $cell {}]"}}] {, }]]
}
puts "ECO: [expr {[llength $spares] / 2}] spare cells in [llength $spare_table] clusters, each with its own tie cell"
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} { incr new_cells }
}
puts "ECO: $new_cells cells added: $copied copied, $isolated isolating buffers, $ties ties,\
    [expr {$new_cells - $copied - $isolated - $ties - [llength $spares]}] by repair, [llength $spares] spares and their ties"
puts "ECO: [llength [lsearch -all -inline -not $removed FILLER_*]] start cells removed, $resized resized,\
    [llength [lsearch -all -inline $removed FILLER_*]] fill cells gave way"
puts "ECO: $markers routing violations, $antennas antenna violations, $limits slew and capacitance violations"
puts [format "ECO: setup WNS %.3f ns, TNS %.2f ns at slow, %.3f ns at fast" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -max -corner fast]]
puts [format "ECO: hold WNS %.3f ns at fast, %.3f ns at slow" [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

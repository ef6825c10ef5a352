# Scan chain stitching

set strip_height 30.0
set chain_count $::env(SCAN_CHAINS)
set lib [[ord::get_db] findLib sg13g2_stdcell]
set latch_master [$lib findMaster sg13g2_dllrq_1]
set tie_master [$lib findMaster sg13g2_tiehi]

# Collect the scan flops by clock and root branch
set branches {}
foreach inst [$block getInsts] {
    set tag [odb::dbStringProperty_find $inst scan_branch]
    if {$tag eq "NULL"} continue
    dict lappend branches [$tag getValue] $inst
}

# Order each branch in horizontal strips, alternating direction, so that each
# link of a chain runs between neighbours
set order {}
foreach branch [lsort [dict keys $branches]] {
    set placed {}
    foreach inst [dict get $branches $branch] {
        lassign [$inst getLocation] x y
        set strip [expr {int($y / ($strip_height * $dbu))}]
        set key [expr {$strip % 2 ? -$x : $x}]
        lappend placed [list $strip $key $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
        lappend order [list $branch [lindex $item 2]]
    }
}

# A flop whose data come from another clock, an unscanned flop or an input pin,
# or whose reset comes straight from a reset pin, is a stage of a synchronizer;
# a chain must not end there, or the scan output would be read as a crossing
proc source_of {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return port }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} { return $source }
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

proc synchronizer_stage {inst} {
    if {[source_of [[$inst findITerm RESET_B] getNet]] eq "port"} { return 1 }
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq "port"} { return 1 }
    if {$source eq "" || ![regexp {^sg13g2_s?dfr} [[$source getMaster] getName]]} { return 0 }
    set clock [lindex [[odb::dbStringProperty_find $inst scan_branch] getValue] 0]
    set tag [odb::dbStringProperty_find $source scan_branch]
    expr {$tag eq "NULL" || [lindex [$tag getValue] 0] ne $clock}
}

proc scan_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

# Lockup latches hold their reset pin high from one tie cell; repair splits its fanout
set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
set tie_net [scan_net scan_lockup_tie_high]
[$tie findITerm L_HI] connect $tie_net

set total [llength $order]
set chains_file [open $results/scan_chains.tsv w]
puts $chains_file "chain\tposition\tinstance\tbranch"
set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set links [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Move a synchronizer's first stage away from the end of the chain
    for {set last [expr {$length - 1}]} {$last > 0 && [synchronizer_stage [lindex $links $last 1]]} {incr last -1} {}
    if {$last < $length - 1} {
        set links [concat [lrange $links 0 [expr {$last - 1}]] [lrange $links [expr {$last + 1}] end] [list [lindex $links $last]]]
        puts "Scan: chain $chain ends on [[lindex $links end 1] getName] in place of a synchronizer stage"
    }

    # Feed the chain from its scan input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [scan_net "scan_in\[$chain\]"]
        $scan_in connect $previous_net
    }
    set previous_branch ""
    set previous_inst ""
    set position 0
    foreach link $links {
        lassign $link branch inst

        # Insert a lockup latch where the chain changes clock or root branch
        if {$previous_branch ne "" && $branch ne $previous_branch} {
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $latch_master $name]
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_net
            set previous_net [scan_net "${name}_q"]
            [$latch findITerm Q] connect $previous_net
            incr lockups
        }

        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous_net
        set previous_net [[$inst findITerm Q] getNet]
        set previous_branch $branch
        set previous_inst $inst
        puts $chains_file "$chain\t$position\t[$inst getName]\t$branch"
        incr position
    }

    # Drive the scan output from the last flop through the port's own buffer
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$scan_out getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set feed [[$driver getInst] findITerm A]
    set old_net [$feed getNet]
    $feed disconnect
    $feed connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set tie_cell [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $old_net
    }
    puts "Scan: chain $chain has $length flops"
}
close $chains_file
puts "Scan: $total flops in $chain_count chains with $lockups lockup latches"

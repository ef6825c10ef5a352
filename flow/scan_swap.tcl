# Scan flop swap

set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Walk a clock net through buffers, inverters and clock gates; each flop that it
# reaches is tagged with its clock and root branch
proc tag_clock_tree {net clock branch} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $::scan_twin $cell] && $pin eq "CLK"} {
            dict set ::scan_branch [$inst getName] "$clock $branch"
        } elseif {[string match sg13g2_slgcp_* $cell] && $pin eq "CLK"} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} { tag_clock_tree $gated $clock [$inst getName] }
        } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { tag_clock_tree [$out getNet] $clock $branch }
            }
        }
    }
}

set scan_branch {}
foreach clock $::env(SCAN_CLOCKS) {
    tag_clock_tree [$block findNet $clock] $clock root
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set lib [[ord::get_db] findLib sg13g2_stdcell]

# Replace each tagged flop by its scan twin under the same name; until the chains
# are stitched, each scan data pin reads its own flop's output
set swapped 0
dict for {name tag} $scan_branch {
    set inst [$block findInst $name]
    set cell [[$inst getMaster] getName]
    set twin [$lib findMaster [dict get $scan_twin $cell]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    set output [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect [expr {$output ne "NULL" ? $output : $scan_enable}]
    odb::dbStringProperty_create $inst scan_branch $tag
    incr swapped
}
puts "Scan: $swapped flops swapped to scan cells"
set counts {}
foreach tag [dict values $scan_branch] { dict incr counts $tag }
foreach tag [lsort [dict keys $counts]] { puts "Scan: $tag [dict get $counts $tag] flops" }

# Report flops left out, such as those of the TAP
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} { incr plain }
}
puts "Scan: $plain flops left without scan"

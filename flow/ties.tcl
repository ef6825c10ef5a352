# Constant nets

# Replace every buffer and inverter behind a tie cell by a tie cell of its output
# value, until none is left. Timing sees no slew on a constant net, so a buffer
# tree that repair has built on one is never sized again, while sign-off holds
# the pins behind it to their slew and load limits
set lib [[ord::get_db] findLib sg13g2_stdcell]
set tie_cell(1) [$lib findMaster sg13g2_tiehi]
set tie_cell(0) [$lib findMaster sg13g2_tielo]
set tie_pin(1) L_HI
set tie_pin(0) L_LO
set replaced 0
set found 1
while {$found} {
    set constant {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} continue
        set driver [$input getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName] -> level]} continue
        lappend constant [list $inst $kind $level $input $driver]
    }
    set found [llength $constant]
    foreach item $constant {
        lassign $item inst kind level input driver
        set value [expr {($level eq "hi") != ($kind eq "inv")}]
        set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
        lassign [$inst getLocation] x y
        set name [$inst getName]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            set tie [odb::dbInst_create $block $tie_cell($value) ${name}_tie]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            [$tie findITerm $tie_pin($value)] connect $output
        }
        if {[llength [$input getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $input
        }
        incr replaced
    }
}
puts "Place: $replaced buffers and inverters on constant nets replaced by tie cells"

# Give each constant load its own tie cell, and keep later repairs off them
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

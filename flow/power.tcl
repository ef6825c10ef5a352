# Power grid

# Join cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, the top mesh, and vias from each rail up to TopMetal1
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macros: Metal5 straps cross their Metal4 supply pins, close enough that the
# short VDDARRAY! pins of the 64-word macro get one of each net
define_pdn_grid -name macros -macro -default -halo {10 10 10 10}
add_pdn_stripe -grid macros -layer Metal5 -width 1.8 -spacing 2.0 -pitch 15.12 -offset 2.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Add the Metal5 straps over the rows as a second grid on top of the first. In
# one grid with the rails, the generator takes the rails between Metal5 straps
# for unconnected channels, and joining rails to Metal5 lays via bars along rows.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name rows -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid rows -layer Metal5 -width 1.8 -spacing [expr {3.78 - 1.8}] -pitch 30.24 -offset [expr {15.12 - 0.9}]
add_pdn_connect -grid rows -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# Feed each rail at six TopMetal2 taps, three on the north and three on the south
# edge, where the package supplies the block
set tap_length 10.0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set die [$block getDieArea]
    set width [expr {[$die xMax] - [$die xMin]}]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set count 0
    foreach strap [list [lindex $straps end] [lindex $straps 0]] {
        lassign $strap strap_bottom strap_top strap_left strap_right
        foreach share {0.1667 0.5 0.8333} {
            set middle [expr {[$die xMin] + round($width * $share / 100.0) * 100}]
            set half [expr {round($tap_length * $dbu / 2)}]
            set pin [odb::dbBPin_create $term]
            $pin setPlacementStatus FIRM
            odb::dbBox_create $pin $layer [expr {$middle - $half}] $strap_bottom [expr {$middle + $half}] $strap_top
            incr count
        }
    }
    puts "Power: $net_name fed at $count TopMetal2 taps"
}

# Stop here if a shape of either rail is left unconnected
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Hogfish floorplan

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the test register buffers out of repair, since every mode sets its case
# analysis on their output pins
foreach name {u_tap.u_test_mode.u_buffer u_tap.u_scan_core.u_buffer} {
    set name $::env(CORE_PATH)$name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no test register buffer $name in the netlist" }
    $inst setDoNotTouch 1
}

# Report the starting utilization of the frozen core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the core from the outline frozen with the RTL
# The outline was sized once, at 52% starting utilization of the first synthesis, and
# is held since, so later logic only raises the utilization.
set site_width 0.48
set row_height 3.78
lassign $::env(CORE_SIZE) width height
set sites [expr {int(round($width / $site_width))}]
set rows [expr {int(round($height / $row_height))}]
if {abs($sites * $site_width - $width) > 0.001 || abs($rows * $row_height - $height) > 0.001} {
    error "core $width x $height um is not a whole number of sites and rows"
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%d rows of %d sites), aspect %.3f, utilization %.3f" \
    $cell_area $macro_area $width $height $rows $sites [expr {$width / $height}] \
    [expr {($cell_area + $macro_area) / ($width * $height)}]]

lassign $::env(CORE_MARGIN) margin_bottom margin_top margin_left margin_right
set core_box [list $margin_left $margin_bottom [expr {$margin_left + $width}] [expr {$margin_bottom + $height}]]
set die_box [list 0 0 [expr {$margin_left + $width + $margin_right}] [expr {$margin_bottom + $height + $margin_top}]]
initialize_floorplan -site CoreSite -die_area $die_box -core_area $core_box

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal Metal1-Metal5

source flow/macros.tcl
source flow/pins.tcl

# Fix the root clock gates side by side at the centre of the die, where the clock
# from the west edge ends and the branches start
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
        set centre_row $row
    }
}
set site [expr {round($site_width * $dbu)}]
set row_box [$centre_row getBBox]
set x [expr {$centre_x - 20 * $dbu}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
    $inst setOrient [$centre_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: %s at %.2f, %.2f um" [$inst getName] [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]]
    set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $site}]
}

source flow/scan_swap.tcl
source flow/power.tcl
source flow/checks.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def

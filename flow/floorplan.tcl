# Hogfish floorplan

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core from the synthesized cell and macro area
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
set utilization $::env(CORE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Keep the core at least as wide as the south macro row and no flatter than the aspect limit
set site_width 0.48
set row_height 3.78
set width [expr {max($::env(CORE_MIN_WIDTH), sqrt($core_area))}]
set sites [expr {int(ceil($width / $site_width))}]
set width [expr {$sites * $site_width}]
set height [expr {max($core_area / $width, $width / $::env(CORE_MAX_ASPECT))}]
set rows [expr {int(ceil($height / $row_height))}]
set height [expr {$rows * $row_height}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%d rows of %d sites), aspect %.3f" \
    $cell_area $macro_area $width $height $rows $sites [expr {$width / $height}]]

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
source flow/scan_swap.tcl
source flow/power.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def

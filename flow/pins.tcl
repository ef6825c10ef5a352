# Pin placement

proc macro_box {key} {
    set box [[$::block findInst $::macro_inst($key)] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

lassign [macro_box nf] - nf_bottom nf_right -
lassign [macro_box l2] l2_left - - -
lassign [macro_box mv] - mv_bottom - -
lassign [macro_box p] - p_bottom - p_top
lassign [macro_box d] - d_bottom - d_top
lassign [macro_box c1] - - - c1_top
lassign [macro_box ef] - - - ef_top

set west_upper [format "left:%.2f-%.2f" [expr {$p_top + $halo}] [expr {$nf_bottom - $pin_halo}]]
set west_lower [format "left:%.2f-%.2f" [expr {$c1_top + $pin_halo}] [expr {$p_bottom - $pin_halo}]]
set east_upper [format "right:%.2f-%.2f" [expr {$d_top + $halo}] [expr {$mv_bottom - $pin_halo}]]
set east_lower [format "right:%.2f-%.2f" [expr {$ef_top + $pin_halo}] [expr {$d_bottom - $pin_halo}]]
set north_gap [format "top:%.2f-%.2f" [expr {$nf_right + $halo}] [expr {$l2_left - $halo}]]

# A block that must keep another layout's pins places each pin from its table,
# with the layer, place and shape that the table gives
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    set table [open $::env(PIN_TABLE)]
    set placed 0
    foreach line [split [read $table] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        lassign [split $line "\t"] name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
        incr placed
    }
    close $table
    puts "Floorplan: $placed signal pins placed from $::env(PIN_TABLE)"
    return
}

# Notification intake, clock and reset on the west, beside the upper band
set_io_pin_constraint -pin_names {clk rst_n notify_valid notify_ready notify_dequeue notify_queue[*] notify_length[*]} -region $west_upper
set_io_pin_constraint -pin_names {scan_en scan_in[*]} -region $west_lower

# Eligible queues leave on the east beside the output stage
set_io_pin_constraint -pin_names {eligible_valid eligible_ready eligible_queue[*]} -region $east_lower
set_io_pin_constraint -pin_names {scan_out[*]} -region $east_upper

# Register ring and TAP between the north macros
set_io_pin_constraint -pin_names {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] tck trst_n tms tdi tdo tdo_enable} -region $north_gap

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

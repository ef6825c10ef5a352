# Macro rows

set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

set halo 10.0
set pin_halo 40.0

# Find each wrapper's macro and its size
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(?:^|\.)u_mem_([a-z0-9]+)\.} [$inst getName] -> key]} {
        error "macro [$inst getName] belongs to no memory wrapper"
    }
    set macro_inst($key) [$inst getName]
    set macro_width($key) [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set macro_height($key) [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}
foreach key {nf l2 mv c3 l1 p d c1 c2 ef} {
    if {![info exists macro_inst($key)]} { error "no macro found for u_mem_$key" }
}

proc row_height {keys} {
    set height 0.0
    foreach key $keys { set height [expr {max($height, $::macro_height($key))}] }
    return $height
}

# North edge, pins facing south
set north_bottom [expr {$y1 - [row_height {nf l2 mv}]}]
set place(nf) [list [expr {$x0 + $halo}] R0]
set place(mv) [list [expr {$x1 - $halo - $macro_width(mv)}] R0]
set place(l2) [list [expr {[lindex $place(mv) 0] - 2 * $halo - $macro_width(l2)}] R0]
foreach key {nf l2 mv} { set bottom($key) [expr {$y1 - $macro_height($key)}] }

# South edge, pins facing north
set south_top [expr {$y0 + [row_height {c1 c2 ef}]}]
set place(c1) [list [expr {$x0 + $halo}] MX]
set place(c2) [list [expr {[lindex $place(c1) 0] + $macro_width(c1) + 2 * $halo}] MX]
set place(ef) [list [expr {[lindex $place(c2) 0] + $macro_width(c2) + 2 * $halo}] MX]
foreach key {c1 c2 ef} { set bottom($key) $y0 }

# Split the height between the two spine rows so each band gets its share
set upper_height [row_height {c3 l1}]
set lower_height [row_height {p d}]
set bands [expr {$north_bottom - $south_top - 4 * $pin_halo - 2 * $halo - $upper_height - $lower_height}]
if {$bands < 200.0} { error [format "core too low: %.1f um left for both bands" $bands] }
set lower_band [expr {$bands * $::env(LOWER_BAND_SHARE)}]
set spine_lower [expr {$south_top + 2 * $pin_halo + $lower_band}]
set spine_upper [expr {$spine_lower + $lower_height + 2 * $halo}]
puts [format "Floorplan: bands %.1f um high, lower band %.1f um, upper band %.1f um" \
    $bands $lower_band [expr {$bands - $lower_band}]]

# Lower spine row flush with both sides, upper row over the same gap
set place(p) [list [expr {$x0 + $halo}] R0]
set place(d) [list [expr {$x1 - $halo - $macro_width(d)}] R0]
set place(c3) [list [expr {[lindex $place(p) 0] + $macro_width(p) - $macro_width(c3)}] MX]
set place(l1) [list [lindex $place(d) 0] MX]

# Align the lower spine row on its top edge. Bottom-aligned, the short D macro
# left a pocket of cells between itself and L1 whose only way out was a narrow
# mouth at the spine gap, and global routing overflowed there
foreach key {p d} { set bottom($key) [expr {$spine_lower + $lower_height - $macro_height($key)}] }
foreach key {c3 l1} { set bottom($key) $spine_upper }
puts [format "Floorplan: spine gap %.1f um wide" \
    [expr {[lindex $place(d) 0] - [lindex $place(p) 0] - $macro_width(p)}]]

# Place and fix the macros on the manufacturing grid
foreach key [array names place] {
    lassign $place($key) x orient
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {floor($bottom($key) / 0.005 + 1e-6) * 0.005}]
    place_macro -macro_name $macro_inst($key) -location [list $x $y] -orientation $orient -exact
    [$block findInst $macro_inst($key)] setPlacementStatus FIRM
}

# Keep cells out of the halos: rows are cut 10 um around each macro, and a hard
# blockage widens the keep-out to 40 um along the pin edge
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20
foreach key [array names place] {
    set box [[$block findInst $macro_inst($key)] getBBox]
    set left [expr {[$box xMin] / double($dbu) - $halo}]
    set right [expr {[$box xMax] / double($dbu) + $halo}]
    if {[lindex $place($key) 1] eq "R0"} {
        set edge [expr {[$box yMin] / double($dbu)}]
        set region [list $left [expr {max($y0, $edge - $pin_halo)}] $right $edge]
    } else {
        set edge [expr {[$box yMax] / double($dbu)}]
        set region [list $left $edge $right [expr {min($y1, $edge + $pin_halo)}]]
    }
    odb::dbBlockage_create $block {*}[lmap value $region { expr {round($value * $dbu)} }]
}

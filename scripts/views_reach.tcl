# Hand-off abstract reached from a chip around it

set design $::env(DESIGN_NAME)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(MACRO_LEF)
read_verilog $::env(TOP_NETLIST)
link_design ${design}_chip

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set unit [$tech getDbUnitsPerMicron]
set instance [$block findInst u_block]
set master [$instance getMaster]

# Place the block 100.8 um in from each edge, a whole number of Metal2 and
# Metal3 pitches, so that its pins stay on the chip's tracks
set margin [expr {round(100.8 * $unit)}]
set die_width [expr {[$master getWidth] + 2 * $margin}]
set die_height [expr {[$master getHeight] + 2 * $margin}]
set die [list 0 0 [expr {$die_width / double($unit)}] [expr {$die_height / double($unit)}]]
initialize_floorplan -die_area $die -core_area [list 10 10 [expr {[lindex $die 2] - 10}] [expr {[lindex $die 3] - 10}]] \
    -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM

# Cut the rows under the block and 5 um around it. The chip's antenna repair
# places its diodes in these rows, and a diode against the block's edge joins
# its Metal1 rails to the block's Metal1 obstruction.
cut_rows -halo_width_x 5 -halo_width_y 5

# Convert database units to microns
proc microns {value} { expr {$value / double($::unit)} }

# Put each chip port on the die edge facing its block pin, on the pin's layer
set signals 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set left [expr {[$box xMin] + $margin}]
    set bottom [expr {[$box yMin] + $margin}]
    set right [expr {[$box xMax] + $margin}]
    set top [expr {[$box yMax] + $margin}]
    set across [expr {$right - $left}]
    set along [expr {$top - $bottom}]
    if {[$box xMin] == 0} {
        set location [list [microns [expr {$across / 2}]] [microns [expr {($bottom + $top) / 2}]]]
    } elseif {[$box xMax] == [$master getWidth]} {
        set location [list [microns [expr {$die_width - $across / 2}]] [microns [expr {($bottom + $top) / 2}]]]
    } elseif {[$box yMax] == [$master getHeight]} {
        set location [list [microns [expr {($left + $right) / 2}]] [microns [expr {$die_height - $along / 2}]]]
    } else {
        set location [list [microns [expr {($left + $right) / 2}]] [microns [expr {$along / 2}]]]
    }
    place_pin -pin_name [$mterm getName] -layer $layer -location $location -pin_size [list [microns $across] [microns $along]]
    incr signals
}
puts "Reach: $signals signal ports placed on the die edge facing their pins"

# Gather the block's TopMetal2 obstruction and pins in chip coordinates
set top_layer [$tech findLayer TopMetal2]
set spacing [$top_layer getSpacing]
proc placed {box} {
    list [expr {[$box xMin] + $::margin}] [expr {[$box yMin] + $::margin}] \
        [expr {[$box xMax] + $::margin}] [expr {[$box yMax] + $::margin}]
}
set blocked {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $top_layer} { lappend blocked {} [placed $box] }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $top_layer} { lappend blocked [$mterm getName] [placed $box] }
        }
    }
}

# Return 1 if every rectangle keeps the layer's spacing from the obstruction and
# from the pins of other nets
proc clear_of_obstruction {rectangles net_name} {
    foreach rectangle $rectangles {
        lassign $rectangle left bottom right top
        foreach {owner box} $::blocked {
            if {$owner eq $net_name} continue
            lassign $box box_left box_bottom box_right box_top
            set dx [expr {max(0, $box_left - $right, $left - $box_right)}]
            set dy [expr {max(0, $box_bottom - $top, $bottom - $box_top)}]
            if {$dx * $dx + $dy * $dy < $::spacing * $::spacing} { return 0 }
        }
    }
    return 1
}

# Sum the area of a list of rectangles
proc area {rectangles} {
    set total 0.0
    foreach rectangle $rectangles {
        lassign $rectangle left bottom right top
        set total [expr {$total + double($right - $left) * ($top - $bottom)}]
    }
    return $total
}

# Draw the chip's supply onto every tap, from the nearest edge that the abstract
# leaves free: straight north or south, or along a lane beside the tap's strap
# to the west or east edge, with the wire as wide as the tap is long
set fed 0
foreach net_name {VDD VSS} {
    set mterm [$master findMTerm $net_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType [$mterm getSigType]
    [$instance findITerm $net_name] connect $net
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set left [expr {[$box xMin] + $margin}]
            set bottom [expr {[$box yMin] + $margin}]
            set right [expr {[$box xMax] + $margin}]
            set top [expr {[$box yMax] + $margin}]
            set length [expr {$right - $left}]
            set lane_top [expr {$top + 2 * $spacing + $length}]
            set lane_bottom [expr {$bottom - 2 * $spacing - $length}]
            set ways [list \
                north [list [list $left $bottom $right $die_height]] \
                south [list [list $left 0 $right $top]] \
                "west above" [list [list $left $bottom $right $lane_top] [list 0 [expr {$lane_top - $length}] $right $lane_top]] \
                "east above" [list [list $left $bottom $right $lane_top] [list $left [expr {$lane_top - $length}] $die_width $lane_top]] \
                "west below" [list [list $left $lane_bottom $right $top] [list 0 $lane_bottom $right [expr {$lane_bottom + $length}]]] \
                "east below" [list [list $left $lane_bottom $right $top] [list $left $lane_bottom $die_width [expr {$lane_bottom + $length}]]]]
            set chosen ""
            foreach {way rectangles} $ways {
                if {[clear_of_obstruction $rectangles $net_name] && ($chosen eq "" || [area $rectangles] < [area $chosen_rectangles])} {
                    set chosen $way
                    set chosen_rectangles $rectangles
                }
            }
            if {$chosen eq ""} {
                set chosen [expr {$top > $die_height / 2 ? "north" : "south"}]
                set chosen_rectangles [dict get $ways $chosen]
                puts [format "Reach: %s tap at (%.2f, %.2f) of the block has no clear way in, drawn %s across the obstruction" \
                    $net_name [microns [expr {$left - $margin}]] [microns [expr {$bottom - $margin}]] $chosen]
            } else {
                puts [format "Reach: %s tap at (%.2f, %.2f) of the block fed from the %s" \
                    $net_name [microns [expr {$left - $margin}]] [microns [expr {$bottom - $margin}]] $chosen]
            }
            foreach rectangle $chosen_rectangles {
                odb::dbSBox_create $swire $top_layer {*}$rectangle STRIPE
            }
            incr fed
        }
    }
}
puts "Reach: $fed supply taps drawn onto from the die edge"

# Route every signal from its port to its pin
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $out/route_drc.rpt
set left_by_router 0
set report [open $out/route_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr left_by_router }
}
close $report
puts "Reach: $left_by_router violations left by the router"

# Check the result against the rules, the supply wires and the block's
# obstruction included
drt::check_drc -output_file $out/drc.rpt
set violations 0
set report [open $out/drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $report
puts "Reach: $violations DRC violations"

# Check that every chip wire keeps each layer's spacing from the block's
# obstruction. The router's own check passes a wire that lies over an
# obstruction where it meets a pin, which a stricter router would refuse.
set obstruction {}
foreach box [$master getObstructions] {
    dict lappend obstruction [[$box getTechLayer] getName] [placed $box]
}
# List a net's metal by layer: its wires, the layers of its vias and its supply wires
proc chip_metal {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set step [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [odb::dbWirePathShape_shape_get $step]
                if {![$shape isVia]} {
                    lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set frame [$via getBBox]
                set dx [expr {[$shape xMin] - [$frame xMin]}]
                set dy [expr {[$shape yMin] - [$frame yMin]}]
                foreach box [$via getBoxes] {
                    lappend shapes [[$box getTechLayer] getName] [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}
set too_near {}
foreach net [$block getNets] {
    foreach {layer rectangle} [chip_metal $net] {
        if {![dict exists $obstruction $layer]} continue
        set limit [[$tech findLayer $layer] getSpacing]
        lassign $rectangle left bottom right top
        foreach box [dict get $obstruction $layer] {
            lassign $box box_left box_bottom box_right box_top
            set dx [expr {max(0, $box_left - $right, $left - $box_right)}]
            set dy [expr {max(0, $box_bottom - $top, $bottom - $box_top)}]
            if {$dx * $dx + $dy * $dy < $limit * $limit} {
                lappend too_near [format "%s %s (%.3f %.3f %.3f %.3f)" [$net getName] $layer \
                    {*}[lmap value $rectangle { microns $value }]]
                break
            }
        }
    }
}
foreach line [lrange $too_near 0 9] { puts "Reach: too near the obstruction: $line" }
puts "Reach: [llength $too_near] chip wires too near the block's obstruction"

# Return 1 if two shapes touch on one layer, or a cut touches a layer it joins
proc touching {first second} {
    lassign $first first_layer first_box
    lassign $second second_layer second_box
    if {$first_layer ne $second_layer} {
        set cut [$::tech findLayer $first_layer]
        set metal [$::tech findLayer $second_layer]
        if {[$cut getType] ne "CUT"} { lassign [list $metal $cut] cut metal }
        if {[$cut getType] ne "CUT" || $metal ni [list [$cut getUpperLayer] [$cut getLowerLayer]]} { return 0 }
    }
    lassign $first_box left bottom right top
    lassign $second_box other_left other_bottom other_right other_top
    expr {max($left, $other_left) <= min($right, $other_right) && max($bottom, $other_bottom) <= min($top, $other_top)}
}

# Check that every block pin is joined to its port by one piece of metal
set open_pins {}
foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set mterm [$iterm getMTerm]
    set ends {}
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
        lappend ends [list [[$box getTechLayer] getName] [placed $box]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend ends [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    set pieces {}
    foreach {layer rectangle} [chip_metal $net] { lappend pieces [list $layer $rectangle] }
    set reached [list [lindex $ends 0]]
    set waiting [concat [lrange $ends 1 end] $pieces]
    set grown 1
    while {$grown} {
        set grown 0
        set still {}
        foreach piece $waiting {
            set joins 0
            foreach done $reached {
                if {[touching $piece $done]} { set joins 1; break }
            }
            if {$joins} { lappend reached $piece; set grown 1 } else { lappend still $piece }
        }
        set waiting $still
    }
    if {[llength $ends] < 2 || [llength [lmap end $ends { if {$end in $reached} continue; set end }]]} {
        lappend open_pins [$mterm getName]
    }
}
puts "Reach: [llength $open_pins] signal pins not joined to their ports [lrange $open_pins 0 9]"

# Count the nets over the antenna ratio, which the chip repairs with its own cells
puts "Reach: [check_antennas -report_file $out/antenna.rpt] nets over the antenna ratio, left to the chip's repair"
write_def $out/reach.def

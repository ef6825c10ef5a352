# Supply current density

# Take each instance's power under the workload
source scripts/power_ratio.tcl

# Raise every instance's power by the margin that the grid is held to. The
# report doubles the backslashes of escaped names, as JSON does.
set margin $::env(POWER_MARGIN)
report_power -instances [get_cells *] -digits 6 -format json > $results/${run}_instances.json
set file [open $results/${run}_instances.json]
set instances [regexp -all -inline {"name": "([^"]+)",[^\}]*?"total": ([-+0-9.eE]+)} [read $file]]
close $file
set total 0.0
set count 0
foreach {entry name watts} $instances {
    set watts [expr {$margin * $watts}]
    set_pdnsim_inst_power -inst [string map {\\\\ \\} $name] -power $watts
    set total [expr {$total + $watts}]
    incr count
}
puts [format "Grid: %.3f mW over %d instances, %.2f times the workload's power" [expr {$total * 1e3}] $count $margin]

# Solve each rail and write its shapes
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$net eq "NULL" || $term eq "NULL"} {
        error "no net or block pin $net_name"
    }
    set volts [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]

    # Feed the rail at its block pins, the taps that the grid script adds, each
    # a source as wide as the tap is long
    set sources $results/$net_name.vsrc
    set out [open $sources w]
    set taps {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $out [format "%.3f, %.3f, %.3f, %.3f" \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {max([$box getDX], [$box getDY]) / $dbu}] $volts]
            lappend taps [[$box getTechLayer] getName]
        }
    }
    close $out
    puts "Grid: $net_name fed at [llength $taps] taps on [lsort -unique $taps]"

    # Solve the rail and write the current of each wire piece and via
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -enable_em -em_outfile $results/$net_name.em.csv -vsrc $sources

    # Write every shape of the rail, vias with their cuts and macro pins
    # included, so that each piece can be measured
    set out [open $results/$net_name.shapes.csv w]
    puts $out "kind,layer,xmin,ymin,xmax,ymax,bottom,top,cuts,cut_area"
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                puts $out [format "wire,%s,%.4f,%.4f,%.4f,%.4f,,,," [[$wire getTechLayer] getName] \
                    [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            set cuts 0
            set area 0.0
            foreach box [$wire getViaBoxes] {
                set layer [$box getTechLayer]
                set corners [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set area [expr {$area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
                } else {
                    puts $out [format "wire,%s,%.4f,%.4f,%.4f,%.4f,,,," [$layer getName] {*}$corners]
                }
            }
            puts $out [format "via,,%.4f,%.4f,%.4f,%.4f,%s,%s,%d,%.6f" \
                [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}] \
                [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts $area]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                puts $out [format "pin,%s,%.4f,%.4f,%.4f,%.4f,,,," [$layer getName] \
                    [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
            }
        }
    }
    close $out
}

# Hand-off abstract and model placed as a macro

set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the block as the chip would, from its abstract and one corner's model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(MACRO_LEF)
read_liberty $::env(MACRO_LIB)
read_verilog $::env(TOP_NETLIST)
link_design ${design}_chip

# Place the block in a die with a 100 um margin
set block [ord::get_db_block]
set instance [$block findInst u_block]
set master [$instance getMaster]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($unit)}]
set height [expr {[$master getHeight] / double($unit)}]
initialize_floorplan -die_area "0 0 [expr {$width + 200}] [expr {$height + 200}]" \
    -core_area "10 10 [expr {$width + 190}] [expr {$height + 190}]" -site CoreSite
$instance setOrigin [expr {100 * $unit}] [expr {100 * $unit}]
$instance setPlacementStatus FIRM
puts [format "Macro: master %s class %s size %.3f %.3f placed %s" [$master getName] [$master getType] \
    $width $height [$instance getPlacementStatus]]

# List the pins as the router sees them
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend shapes "[$layer getName] [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]"
        }
    }
    puts "Macro: lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [llength $shapes]"
}

# List the pins as the timer sees them
set cell [get_lib_cells */$design]
foreach pin [get_lib_pins -of_objects $cell] {
    puts "Macro: lib_pin [get_property $pin name] [get_property $pin direction]"
}

# Time the block's pins from the chip's ports
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_propagated_clock [all_clocks]
foreach port [get_ports *] {
    set name [get_property $port name]
    if {$name in {clk ring_clk tck}} continue
    if {[regexp {^ring} $name]} { set clock ring_clk } elseif {[regexp {^(tms|tdi|tdo)} $name]} { set clock tck } else { set clock clk }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}
foreach pin [get_pins u_block/*] {
    set name [get_property [get_property $pin liberty_port] name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts "Macro: slack $name $setup $hold"
}

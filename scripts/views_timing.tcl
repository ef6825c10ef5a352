# Hand-off netlist timed with one mode's constraints and one corner's parasitics

set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Load one corner alone
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_verilog $views/$design.v
link_design $design

# Read the constraints alone, with no helper loaded
puts "Timing: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "Timing: read $::env(SDC)"

# List the ports for the coverage check
foreach port [get_ports *] {
    puts "Timing: port [get_property $port name] [get_property $port direction]"
}

# Annotate the parasitics and time the block
puts "Timing: reading $::env(SPEF)"
read_spef $::env(SPEF)
puts "Timing: read $::env(SPEF)"
report_parasitic_annotation -report_unannotated

# List the outputs left open, such as the spare cells', which have no wire to annotate
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        puts "Timing: open output [get_full_name $pin]"
    }
}
puts [format "Timing: setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]

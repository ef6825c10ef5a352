# Hogfish layout setup

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(NUM_CORES)

# Read the technology, cells and macros from the platform, which carries its own
# copies of some macro views, and from the kit for the rest
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Read both timing corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACROS) {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Load the netlist or the previous stage
if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}

# Read constraints and stop on any warning, such as a name that matches nothing
proc read_constraints {file} {
    tee -variable messages [list read_sdc $file]
    if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages warning]} {
        error "constraints in $file do not read cleanly: $warning"
    }

    # Repair to a tighter transition than the library's where the block sets
    # one, so that no long net is left on a weak gate whose delay the fill
    # would stretch
    if {[info exists ::env(REPAIR_SLEW_NS)] && $::env(REPAIR_SLEW_NS) ne ""} {
        set_max_transition $::env(REPAIR_SLEW_NS) [current_design]
    }
}
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

# Keep latches, three-state and clock gate cells out of repair
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_ebufn* sg13g2_einvn*}

# Route signals on Metal1 to Metal5 once the tracks exist
if {[info exists ::env(DB_IN)]} {
    set_routing_layers -signal Metal1-Metal5
}

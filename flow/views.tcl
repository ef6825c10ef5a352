# Hogfish hand-off views

set view $::env(VIEW)
set results $::env(RESULTS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design $::env(DESIGN_NAME)

# Load one corner alone, so that no view mixes the slow and the fast library.
# The constraints of each mode are written from the slow one.
set corner [expr {$view in {typ fast} ? $view : "slow"}]
if {$view ne "lef"} {
    set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
    foreach macro $::env(MACROS) {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
}
read_db $::env(DB_IN)

set ::clock_tree_built 1
if {$view eq "lef"} {

    # Write the abstract with every used layer closed over the die
    write_abstract_lef -bloat_occupied_layers $results/${design}_closed.lef

    # Open each layer around its pins by the layer's least spacing, and give each
    # TopMetal2 supply tap a clear way out to the die edge
    exec python3 scripts/open_abstract.py $results/${design}_closed.lef $results/$design.lef \
        --tech $platform/lef/sg13g2_tech.lef --map $platform/sg13g2.map --gds $::env(GDS_IN) >@ stdout
    file delete $results/${design}_closed.lef
    puts "Views: abstract $design.lef"

} elseif {$view in {slow typ fast}} {

    # Take the written functional constraints without their driving cells. The
    # model would otherwise count the clock port's driver into every arc, and
    # the chip adds its own.
    set written [open $results/${design}_func.sdc]
    set model_sdc $results/${design}_model_$view.sdc
    set model [open $model_sdc w]
    foreach line [split [read $written] "\n"] {
        if {![string match set_driving_cell* $line]} { puts $model $line }
    }
    close $written
    close $model
    read_sdc $model_sdc
    file delete $model_sdc

    # Restore each layer's resistance from the technology LEF. The flow's wire
    # estimates left theirs in the database, which puts 2 ohm on each cut from
    # Via1 to Via4 where the LEF has 20.
    source scripts/lef_resistance.tcl
    puts "Views: resistance from the technology LEF: [join $restored {, }]"

    # Extract at this corner. The platform's rules hold one nominal model, so
    # the slow corner takes the capacitance 12% up and the fast one 12% down,
    # as sign-off does.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/${design}_nominal.spef
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $view]
    exec python3 scripts/scale_spef.py $results/${design}_nominal.spef $results/${design}_$view.spef $factor
    file delete $results/${design}_nominal.spef
    read_spef $results/${design}_$view.spef

    # Write the model of the routed block
    write_timing_model -library_name ${design}_$view $results/${design}_$view.lib
    puts [format "Views: %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $view [worst_slack -max] [worst_slack -min]]

} else {

    # Write a mode's constraints with the tree's reference pins filled in
    read_sdc constraints/${design}_$view.sdc
    write_sdc $results/${design}_$view.sdc
    puts "Views: constraints of the $view mode"
}

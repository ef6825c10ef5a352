# Hogfish hand-off views

set view $::env(VIEW)
set results $::env(RESULTS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design $::env(DESIGN_NAME)

# Load one corner alone, so that no view mixes the slow and the fast library.
# The constraints of each mode are written from the slow one. A corner's model
# times the fill's two bounds as two scenes of that corner, with and without
# the fill.
set corner [expr {$view in {typ fast} ? $view : "slow"}]
set scenes [expr {$view in {slow typ fast} ? {fill nofill} : {}}]
proc read_corner {args} {
    global kit corner
    set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty {*}$args $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
    foreach macro $::env(MACROS) {
        read_liberty {*}$args $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
}
if {[llength $scenes]} {
    define_corners {*}$scenes
    foreach scene $scenes { read_corner -corner $scene }
} elseif {$view ne "lef"} {
    read_corner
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

    # Take each bound's parasitics from the fill-extract stage, and write the
    # model of each
    foreach scene $scenes {
        read_spef -corner $scene $::env(SPEF_DIR)/${design}_${view}_$scene.spef
    }
    foreach scene $scenes {
        write_timing_model -corner $scene -library_name ${design}_$view $results/${design}_${view}_$scene.lib
        puts [format "Views: %s corner %s fill, setup WNS %.3f ns, hold WNS %.3f ns" $view \
            [dict get {fill with nofill without} $scene] [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]]
    }

    # Hand over the model that takes the worse bound in every table, and both
    # parasitics
    exec python3 scripts/merge_models.py {*}[lmap scene $scenes {string cat $results/${design}_${view}_$scene.lib}] \
        -o $results/${design}_$view.lib >@ stdout
    foreach scene $scenes {
        file delete $results/${design}_${view}_$scene.lib
        file copy -force $::env(SPEF_DIR)/${design}_${view}_$scene.spef $results/${design}_${view}_$scene.spef
    }

} else {

    # Write a mode's constraints with the tree's reference pins filled in
    read_sdc constraints/$::env(BLOCK)_$view.sdc
    write_sdc $results/${design}_$view.sdc
    puts "Views: constraints of the $view mode"
}

# Nets that fill keeps its distance from

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set slack_limit $::env(FILL_SLACK_NS)

proc say {text} { puts "Fill nets: $text" }

# Load the slow corner and the layout
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# Extract without fill, as sign-off does, with the slow corner's capacitance
source scripts/lef_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef $::env(RESULTS_DIR)/fill_nets_nominal.spef
write_spef $spef
exec python3 scripts/scale_spef.py $spef $::env(RESULTS_DIR)/fill_nets.spef 1.12
file delete $spef
read_spef $::env(RESULTS_DIR)/fill_nets.spef

# Time every mode's setup and collect the nets of paths under the limit
set nets [dict create]
foreach mode {func shift capture mbist} {
    foreach {name value} [list SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE $mode] {
        set ::$name $value
        set ::env($name) $value
    }
    set ::clock_tree_built 1
    read_sdc constraints/hogfish_$mode.sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                if {[get_property $pin direction] eq "input"} {
                    dict set nets [[[$block findBTerm [get_full_name $pin]] getNet] getName] 1
                }
            } elseif {[get_property $pin direction] eq "output"} {
                dict set nets [get_full_name [get_nets -of_objects $pin]] 1
            }
        }
    }
    say "$mode: [llength $paths] endpoints under $slack_limit ns"
}

set out [open $::env(RESULTS_DIR)/fill_nets.txt w]
foreach net [lsort [dict keys $nets]] { puts $out $net }
close $out
file delete $::env(RESULTS_DIR)/fill_nets.spef
say "wrote [dict size $nets] nets to $::env(RESULTS_DIR)/fill_nets.txt"

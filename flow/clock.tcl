# Hogfish clock tree

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

# Drive the core clock from a root buffer beside the root gates at the centre,
# so that the clock from the west pin is buffered to the centre and the always
# branch starts there with the gated ones
set gate_box [[$block findInst $::env(CORE_PATH)u_clocking.u_gate_engine.u_gate] getBBox]
set root_x [expr {[$gate_box xMin] / double($dbu)}]
set root_y [expr {[$gate_box yMax] / double($dbu)}]
insert_buffer -net clk -buffer_cell sg13g2_buf_16 -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root
detailed_placement

# Ask for every SRAM clock pin ahead of the registers of its branch. The early
# clock lengthens the read paths and pays for the macros' input hold; 0.9 ns at
# the slow corner gives the read paths and the input setup equal slack
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set_clock_latency $::env(SRAM_CLOCK_OFFSET) [get_pins $sram_clock_pins]

# Build the trees; the kit's fanout limit of 8 binds the leaves too
set_cts_config -sink_clustering_size 8 -apply_ndr $::env(CLOCK_NDR_LEVELS)
clock_tree_synthesis {*}$::env(CTS_ARGS) {*}$::env(CLOCK_TREE_ARGS)
unset_clock_latency [get_pins $sram_clock_pins]

# Delay the ring_clk tree to the insertion of the core registers. In shift mode
# both clocks come from one tester source, and the crossings and the ring's
# scan output are timed against the core tree, which is 1.8 ns later
proc mean_insertion {clock} {
    set pins [all_registers -clock $clock -clock_pins]
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}
estimate_parasitics -placement
set ring_port [$block findBTerm ring_clk]
set ring_net [[$ring_port getNet] getName]
set port_box [$ring_port getBBox]
set delay_location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 30.0}]]
set lag [expr {[mean_insertion clk] - [mean_insertion ring_clk]}]
set step 0.0
for {set delays 0} {$delays < 16 && $lag > $step / 2} {incr delays} {
    insert_buffer -net $ring_net -buffer_cell sg13g2_dlygate4sd1_1 -location $delay_location \
        -buffer_name ring_clock_delay -net_name ring_clock_delayed
    estimate_parasitics -placement
    set before $lag
    set lag [expr {[mean_insertion clk] - [mean_insertion ring_clk]}]
    set step [expr {$before - $lag}]
}
puts [format "Clock: ring_clk delayed by %d cells, %.3f ns behind the core registers at slow" $delays $lag]
detailed_placement

# Space every clock net, register nets included, from its neighbours by the
# given multiple of the layer's spacing. Fill and neighbouring wires then add
# less to the tree's delay.
if {$::env(CLOCK_SPACING) ne ""} {
    create_ndr -name clock_spacing -spacing *$::env(CLOCK_SPACING)
    assign_ndr -ndr clock_spacing -all_clocks
    set ruled 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { incr ruled }
    }
    puts [format "Clock: %d clock nets at %s times the spacing" $ruled $::env(CLOCK_SPACING)]
}

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners; the SRAM inputs need 0.1 ns of hold margin
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect
source flow/checks.tcl

estimate_parasitics -placement
report_clock_skew > $results/clock_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $results/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -digits 3 > $results/hold_fast.rpt
report_design_area
puts [format "Clock: setup WNS %.3f ns, TNS %.2f ns at slow" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "Clock: hold WNS %.3f ns, TNS %.2f ns at fast" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts [format "Clock: setup WNS %.3f ns at fast, hold WNS %.3f ns at slow" [worst_slack -max -corner fast] [worst_slack -min -corner slow]]

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v

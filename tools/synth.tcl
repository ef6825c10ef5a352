# Hogfish synthesis

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# Read libraries, standard cells first
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef -tech $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    if {[file exists $platform/$macro.lef]} {
        read_lef $platform/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Keep scan, clock gate and delay cells for the later steps
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# Read the design, with any parameter given on the command line
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $parameter }
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

# Keep every register of the text so that the register-level proofs pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.rpt
set report [open $out/results.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^(cells|registers|area|worst slack|total negative slack) } $line]} { puts "Synthesis: $line" }
}
close $report
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/synth.v

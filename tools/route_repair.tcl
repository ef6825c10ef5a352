# Timing repair on routed wires

repair_routed_timing -setup_margin 0.05 -hold_margin 0.1 -extract_args [list -ext_model_file $rules] \
    -design_args {-slew_margin 25 -cap_margin 25}

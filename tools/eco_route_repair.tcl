# Timing repair of the ECO on routed wires

repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $eco_design_margin -cap_margin $eco_design_margin] \
    -repair_args $::env(ECO_REPAIR_ARGS) -route_args {-bottom_routing_layer Metal1 -top_routing_layer Metal5}

# Tool options of the functional ECO

# The ECO's repair sizes and buffers new cells, and moves or removes none, so
# that the buffers that keep new loads off base nets stay
export ECO_REPAIR_ARGS := -skip_cell_moves -skip_buffer_removal
export ECO_ROUTE_REPAIR := tools/eco_route_repair.tcl

# Testbench runs from unknown and random start states, on RTL or a netlist
START_UP_RUN = bash tools/start_up.sh

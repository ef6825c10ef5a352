# Tool options of the functional ECO

# The ECO's repair sizes only cells on failing paths and moves none of the base
export ECO_REPAIR_ARGS := -few_cells -skip_cell_moves
export ECO_ROUTE_REPAIR := tools/eco_route_repair.tcl

# Testbench runs from unknown and random start states, on RTL or a netlist
START_UP_RUN = bash tools/start_up.sh

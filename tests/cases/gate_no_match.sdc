# Functional constraints with a false path to a register that does not exist

source constraints/hogfish_func.sdc
set_false_path -to [get_pins {u_engine.u_wheel.no_such_register$_DFF_P_/D}]

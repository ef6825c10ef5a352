# Functional constraints with the TAP data output left untimed

source constraints/hogfish_func.sdc
unset_output_delay -clock tck [get_ports tdo]

# Spare stage on a placed copy

source flow/setup.tcl
source flow/spares.tcl

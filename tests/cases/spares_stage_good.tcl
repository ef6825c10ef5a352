# The derivative's plan under names of its own

source hogfish64/spares.tcl
set spare_prefix case_spare_

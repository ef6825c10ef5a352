# A reach that the plan's clusters cannot keep

source tests/cases/spares_stage_good.tcl
set spare_reach 300

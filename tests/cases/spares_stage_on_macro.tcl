# A cluster centred on the P macro

source tests/cases/spares_stage_good.tcl
lset spare_clusters 21 {400 870}

# A cluster placed by a module that the design lacks

source tests/cases/spares_stage_good.tcl
lset spare_clusters 1 u_core.u_engine.u_missing

# Tool commands for the Makefile

THREADS ?= 8

# Synthesis reads its settings from the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# Layout scripts take OpenROAD's command line; the hooks add the router's own
# reports and tree options
PNR_RUN = laypnr -exit
export PLACE_REPORTS := tools/place_reports.tcl
export PLACE_ARGS = -random_seed $(PLACE_SEED)
export CTS_ARGS := -max_skew 0.15 -latency_as_skew
export ROUTE_REPAIR := tools/route_repair.tcl

# Equivalence writes its reference with synthesis and runs the checker
EQUIV_RUN = sh tools/equiv.sh

.PHONY: tool-versions
tool-versions:
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1

# Simulation of the netlist benches: one bench a run, four threads at most
SIM_RUN = bash tools/sim.sh
export SIM_RUN
export SIM_THREADS ?= 4

# Netlist simulation with switching activity for the power checks
ACTIVITY_RUN ?= bash tools/activity.sh

# Testbench runs with the probes bound into the RTL and the macro models
PROBE_RUN = bash tools/probes.sh

# Testbench of the sign-off's runs with the pin dump bound in
PIN_BENCH = bash tools/pin_bench.sh
export PIN_BENCH

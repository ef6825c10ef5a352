# Tool commands for the Makefile

THREADS ?= 8

# Synthesis reads its settings from the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# Layout scripts take OpenROAD's command line; the hooks add the router's own
# reports and tree options
PNR_RUN = laypnr -exit
export PLACE_REPORTS := tools/place_reports.tcl
export CTS_ARGS := -max_skew 0.15

# Equivalence writes its reference with synthesis and runs the checker
EQUIV_RUN = sh tools/equiv.sh

.PHONY: tool-versions
tool-versions:
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1

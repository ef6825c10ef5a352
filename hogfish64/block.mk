# Hogfish-SHP 64 settings

DESIGN_NAME := hogfish64
DERIVATIVE := build/hogfish64
BUILD := $(DERIVATIVE)/phys
CORE_PATH := u_core.

# Sources: the 1.1 RTL and bench, with the derivative's own patches and top
DERIVATIVE_PATCHES := eco/start_up.patch eco/tests.patch hogfish64/identity.patch hogfish64/tests.patch
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("hogfish64/design.json"))["files"]))' 2>/dev/null)
SYNTH_SOURCES := rtl/*.sv $(shell grep -l '^+++ b/rtl/' $(DERIVATIVE_PATCHES)) hogfish64/rtl/*.sv
SOURCES_KEY := $(shell cat rtl/*.sv tb/*.sv tb/*.f tb/netlist/*.sv $(DERIVATIVE_PATCHES) hogfish64/rtl/*.sv | sha256sum | cut -c1-16)
SOURCES_DONE := $(DERIVATIVE)/src/done.$(SOURCES_KEY)

SDC_FILE := constraints/hogfish64_func.sdc
SHIFT_SDC_FILE := constraints/hogfish64_shift.sdc
SDC_FILES := $(SDC_FILE) constraints/hogfish_common.sdc

# Floorplan: 647,906 um2 of cells at the first synthesis and 1,040,813 um2 of
# macros at 52% on a core 1,860 um wide, 462 rows high. The lower band holds
# the wheel, whose 64 groups spilled into the upper band at an even split and
# crowded the spine gap with its wires
CORE_SIZE := 1860.00 1746.36
LOWER_BAND_SHARE := 0.65
FLOORPLAN_FIGURES = --core-size $(CORE_SIZE)

# Placement: the spare cells go in at the end of placement, by the plan named
# here, since the derivative has no ECO stage to add them
export SPARE_PLAN := hogfish64/spares.tcl

# Repair: no net slower than 0.8 ns, against the library's 2.5 ns, because a
# weak gate on a long net loses most to the fill (runs/hogfish64_fill_slew.rst)
export REPAIR_SLEW_NS ?= 0.8

# Clock tree: built for the density fill, with tree cells of at least four
# times the unit drive, no inverters, and every clock net at twice the spacing
CLOCK_NDR_LEVELS := none
CLOCK_TREE_ARGS := -no_inverters -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"
CLOCK_SPACING := 2

# Released layout: the derivative's own final stage, which no ECO follows
LAYOUT = $(BUILD)/final
LAYOUT_KEY = $(FINAL_KEY)
LAYOUT_DONE = $(FINAL_DONE)
LAYOUT_CHAINS := $(DERIVATIVE)/chains/scan_chains.json

# Fill, fill timing and power
FILL := $(DERIVATIVE)/fill
FILL_EXTRACT := $(DERIVATIVE)/fill_extract
FILL_TIMING := $(DERIVATIVE)/fill_timing
FILL_CLOCK_WIDE := 1

# Fill: every net of a path that lost 0.08 ns, where the fill added 1 fF to
# it, keeps fill 4.0 um off on its own layer, since such a path loses through
# many nets that each grow little (runs/hogfish64_fill.rst)
FILL_WIDEN_PATH_NS := 0.08
FILL_WIDEN_PATH_FF := 1.0
POWER := $(DERIVATIVE)/power
POWER_DESIGN := hogfish64/design.json
POWER_SOURCES_DONE = $(SOURCES_DONE)

# Bench runs: start-up, probes and the netlist benches on the derivative
BENCH_SOURCES_TARGET := hogfish64-sources
BENCH_SOURCES := $(DERIVATIVE)/src
BENCH_DESIGN := hogfish64/design.json
START_UP_RTL := $(DERIVATIVE)/start_up/rtl
PROBES := $(DERIVATIVE)/probes
PROBES_LIST := $(DERIVATIVE)/bench.f
export PROBES_DESIGN := $(BENCH_DESIGN)
DFT := $(DERIVATIVE)/dft
DFT_BENCH := $(DERIVATIVE)/src/tb/netlist
DFT_RTL_FILES = $(RTL_FILES)
DFT_DEFINES := +define+HOGFISH_DUT=hogfish64
START_UP_NETLIST := $(LAYOUT)/final.v
START_UP_NETLIST_DIR := $(DERIVATIVE)/start_up

# The netlist runs from random values take about 20 times as long as the
# four-state ones, and the configuration run's backlog saturation alone takes
# over ten minutes there
export START_UP_TIMEOUT := 1800

# Hand-off views of the filled layout, with the notes' own tables: the
# identity that the top sets, the scan chains and the spare cells
VIEWS := $(DERIVATIVE)/views
HANDOFF := $(DERIVATIVE)/handoff
VIEWS_TABLES_ARGS := --top-rtl hogfish64/rtl/hogfish64.sv --rtl $(DERIVATIVE)/src/rtl --extra identity scan-chains spares

# Read-back against the outline frozen with the RTL, the 98 signal pins of the
# interface, the twelve supply taps of the power plan, and the VERSION and
# IDCODE of the bench defines
VIEWS_CHECK_ARGS := --design hogfish64/design.json --outline 1880.16 1769.04 --signal-pins 98 --supply-taps 12

# Bad views: eligible_queue[4] lies 0.84 um above its neighbour on the east edge
VIEWS_CASES_ENV = VIEWS_SLID_PIN='eligible_queue[4]' VIEWS_CHECK_ARGS='$(VIEWS_CHECK_ARGS)' \
  VIEWS_TABLES_ARGS='$(VIEWS_TABLES_ARGS)' VIEWS_MODELS='$(DFT_MODELS)'

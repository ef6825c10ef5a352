# Hogfish-SHP 133 settings

# The grade keeps the released top, so the chip takes it in the same slot
DESIGN_NAME := hogfish
GRADE := build/hogfish133
BUILD := $(GRADE)/phys
CORE_PATH :=

# Sources: the 1.1 RTL and bench, with the grade's own patch of the RTL. The
# bench is exactly the 1.1 bench, so no patch of the grade touches tb/.
GRADE_PATCHES := eco/start_up.patch eco/tests.patch hogfish133/identity.patch
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("hogfish133/design.json"))["files"]))' 2>/dev/null)
SYNTH_SOURCES := rtl/*.sv $(shell grep -l '^+++ b/rtl/' $(GRADE_PATCHES))
SOURCES_KEY := $(shell cat rtl/*.sv tb/*.sv tb/*.f tb/netlist/*.sv $(GRADE_PATCHES) | sha256sum | cut -c1-16)
SOURCES_DONE := $(GRADE)/src/done.$(SOURCES_KEY)

SDC_FILE := constraints/hogfish133_func.sdc
SHIFT_SDC_FILE := constraints/hogfish133_shift.sdc
SDC_FILES := $(SDC_FILE) constraints/hogfish133_common.sdc

# Floorplan: the outline, rows, pins, taps and macro rows of release 1.x
CORE_SIZE := 1860.00 1610.28
LOWER_BAND_SHARE := 0.5

# Pins: release 1.x's, each on its layer and place. The pin placer put the
# grade's east and west pins in other places inside the same regions, since it
# orders them by the placement; the table is written from release 1.1's routed
# layout by scripts/pin_table.py.
PIN_TABLE := hogfish133/pins.tsv

# Placement: release 1.1's 364 spare cells, added at the end of placement
export SPARE_PLAN := hogfish133/spares.tcl

# Clock tree: built for the density fill, with tree cells of at least four
# times the unit drive, no inverters, and every clock net at twice the spacing
CLOCK_NDR_LEVELS := none
CLOCK_TREE_ARGS := -no_inverters -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"
CLOCK_SPACING := 2

# Routing: setup is repaired at global route to a margin of 0.8 ns, because
# sign-off's extraction read the first routed layout 0.27 ns slower than the
# router and 0.46 ns slower than the global routes, on weak gates that drive
# long nets in the wheel (runs/hogfish133_first_placement.rst)
ROUTE_SETUP_MARGIN := 0.8

# Released layout: the grade's own final stage, which no ECO follows
LAYOUT = $(BUILD)/final
LAYOUT_KEY = $(FINAL_KEY)
LAYOUT_DONE = $(FINAL_DONE)
LAYOUT_CHAINS := $(GRADE)/chains/scan_chains.json

# Fill, fill timing and power
FILL := $(GRADE)/fill
FILL_EXTRACT := $(GRADE)/fill_extract
FILL_TIMING := $(GRADE)/fill_timing
FILL_CLOCK_WIDE := 1

# Fill: one pass, with the clock keep-out and the keep-out of every net under
# 1.5 ns of setup slack. At 7.5 ns about 15,500 nets lie in that window, and
# the wider keep-outs of the later passes took the central windows of Metal3
# to Metal5 to 25.9, 24.2 and 24.5% (runs/hogfish133_first_placement.rst)
FILL_PASSES := 1
POWER := $(GRADE)/power
POWER_DESIGN := hogfish133/design.json
POWER_SOURCES_DONE = $(SOURCES_DONE)

# Bench runs: start-up, probes and the netlist benches on the grade, at its period
BENCH_SOURCES_TARGET := hogfish133-sources
BENCH_SOURCES := $(GRADE)/src
BENCH_DESIGN := hogfish133/design.json
START_UP_RTL := $(GRADE)/start_up/rtl
PROBES := $(GRADE)/probes
PROBES_LIST := $(GRADE)/bench.f
export PROBES_DESIGN := $(BENCH_DESIGN)
DFT := $(GRADE)/dft
DFT_BENCH := $(GRADE)/src/tb/netlist
DFT_RTL_FILES = $(RTL_FILES)
START_UP_NETLIST := $(LAYOUT)/final.v
START_UP_NETLIST_DIR := $(GRADE)/start_up
export START_UP_TIMEOUT := 1800
export CLOCK_PERIOD_NS := 7.5

# Hand-off views of the filled layout
VIEWS := $(GRADE)/views
HANDOFF := $(GRADE)/handoff
VIEWS_TABLES_ARGS := --top-rtl $(GRADE)/src/rtl/hogfish.sv --rtl $(GRADE)/src/rtl --extra identity scan-chains spares
VIEWS_CHECK_ARGS := --design hogfish133/design.json --outline 1880.16 1632.96 --signal-pins 98 --supply-taps 12
# The slid pin is release 1.x's, since the grade's pins are those of 1.x
VIEWS_CASES_ENV = VIEWS_SLID_PIN='eligible_queue[0]' VIEWS_CHECK_ARGS='$(VIEWS_CHECK_ARGS)' \
  VIEWS_TABLES_ARGS='$(VIEWS_TABLES_ARGS)' VIEWS_MODELS='$(DFT_MODELS)'

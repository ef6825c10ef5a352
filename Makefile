# Hogfish build

include tools/tools.mk

DESIGN_NAME := hogfish
BUILD ?= build/phys
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
          RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
          RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) $(KIT_DIR)/sg13g2_sram/lef/$(macro).lef))
GDS_FILES := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILE := constraints/hogfish_func.sdc
SHIFT_SDC_FILE := constraints/hogfish_shift.sdc
SDC_FILES := $(SDC_FILE) constraints/hogfish_common.sdc
MODE_SDC_FILES = constraints/$(BLOCK)_*.sdc
SYNTH_PARAMETERS ?=

# Floorplan settings
CORE_SIZE := 1860.00 1610.28
CORE_MARGIN := 11.34 11.34 10.08 10.08
LOWER_BAND_SHARE := 0.5
SCAN_CLOCKS := clk ring_clk
PIN_TABLE :=

# Placement settings
PLACE_DENSITY := 0.60
PLACE_SEED := 1
SCAN_CHAINS := 8

# Clock tree settings
SRAM_CLOCK_OFFSET := -0.9
CLOCK_NDR_LEVELS := half
CLOCK_TREE_ARGS :=
CLOCK_SPACING :=

# Routing settings
ROUTE_RESERVE_LOW := 0.2
ROUTE_RESERVE_HIGH := 0.1
ROUTE_SETUP_MARGIN :=

# Instance path of the engine under the top, empty where the engine is the top
CORE_PATH :=
SYNTH_SOURCES = $(RTL_FILES)

# The derivative at 64 groups replaces the settings above with its own
BLOCK ?= hogfish
ifeq ($(BLOCK),hogfish64)
include hogfish64/block.mk
else ifeq ($(BLOCK),hogfish133)
include hogfish133/block.mk
else ifneq ($(BLOCK),hogfish)
$(error BLOCK is hogfish, hogfish64 or hogfish133, not $(BLOCK))
endif

export BLOCK DESIGN_NAME PDK_ROOT FLOW_HOME MACROS SDC_FILE THREADS CORE_PATH
export CORE_SIZE CORE_MARGIN LOWER_BAND_SHARE SCAN_CLOCKS PIN_TABLE
export PLACE_DENSITY SCAN_CHAINS SRAM_CLOCK_OFFSET ROUTE_RESERVE_LOW ROUTE_RESERVE_HIGH
export CLOCK_NDR_LEVELS CLOCK_TREE_ARGS CLOCK_SPACING ROUTE_SETUP_MARGIN
export NUM_CORES := $(THREADS)

# Each stage is keyed by a hash of its inputs' content and of the stage before,
# so a stage is redone only when what it reads has changed
hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
SYNTH_KEY := $(shell echo '$(call hash,$(SYNTH_SOURCES) $(SDC_FILES) tools/synth.tcl tools/tools.mk) $(MACROS) $(SYNTH_PARAMETERS)' | sha256sum | cut -c1-16)
FLOORPLAN_KEY := $(shell echo '$(SYNTH_KEY) $(call hash,flow/setup.tcl flow/checks.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/power.tcl) $(CORE_SIZE) $(CORE_MARGIN) $(LOWER_BAND_SHARE) $(SCAN_CLOCKS)$(if $(PIN_TABLE), pins $(call hash,$(PIN_TABLE)))' | sha256sum | cut -c1-16)
PLACE_KEY := $(shell echo '$(FLOORPLAN_KEY) $(call hash,flow/place.tcl flow/scan_stitch.tcl flow/ties.tcl flow/checks.tcl $(PLACE_REPORTS)$(if $(SPARE_PLAN), flow/spares.tcl $(SPARE_PLAN))) $(PLACE_DENSITY) $(PLACE_ARGS) $(SCAN_CHAINS)$(if $(REPAIR_SLEW_NS), slew $(REPAIR_SLEW_NS))' | sha256sum | cut -c1-16)
CTS_KEY := $(shell echo '$(PLACE_KEY) $(call hash,flow/clock.tcl flow/shift_hold.tcl $(SHIFT_SDC_FILE)) $(CTS_ARGS) $(SRAM_CLOCK_OFFSET) $(CLOCK_NDR_LEVELS) $(CLOCK_TREE_ARGS) $(CLOCK_SPACING)' | sha256sum | cut -c1-16)
GLOBAL_ROUTE_KEY := $(shell echo '$(CTS_KEY) $(call hash,flow/global_route.tcl) $(ROUTE_RESERVE_LOW) $(ROUTE_RESERVE_HIGH)$(if $(ROUTE_SETUP_MARGIN), setup-margin $(ROUTE_SETUP_MARGIN))' | sha256sum | cut -c1-16)
ROUTE_KEY := $(shell echo '$(GLOBAL_ROUTE_KEY) $(call hash,flow/detail_route.tcl $(ROUTE_REPAIR))' | sha256sum | cut -c1-16)
FINAL_KEY := $(shell echo '$(ROUTE_KEY) $(call hash,flow/final.tcl scripts/stream_gds.py)' | sha256sum | cut -c1-16)

SYNTH_DONE := $(BUILD)/synth/done.$(SYNTH_KEY)
FLOORPLAN_DONE := $(BUILD)/floorplan/done.$(FLOORPLAN_KEY)
PLACE_DONE := $(BUILD)/place/done.$(PLACE_KEY)
CTS_DONE := $(BUILD)/cts/done.$(CTS_KEY)
GLOBAL_ROUTE_DONE := $(BUILD)/global_route/done.$(GLOBAL_ROUTE_KEY)
ROUTE_DONE := $(BUILD)/route/done.$(ROUTE_KEY)
FINAL_DONE := $(BUILD)/final/done.$(FINAL_KEY)


.PHONY: layout-picture ci ci-function ci-start-up ci-place ci-floorplan ci-equiv ci-early signoff
.PHONY: synth floorplan place cts global-route route final views check-views test-check-views eco check-floorplan check-layout-floorplan test-check-floorplan test-flow-gates equiv early pictures ci clean-phys

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
place: $(PLACE_DONE)
cts: $(CTS_DONE)
global-route: $(GLOBAL_ROUTE_DONE)
route: $(ROUTE_DONE)
final: $(FINAL_DONE)

$(SYNTH_DONE):
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	TOP=$(DESIGN_NAME) SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=$(SDC_FILE) RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep "^Synthesis:" $(BUILD)/synth/synth.log
	python3 scripts/count_cells.py $(BUILD)/synth/synth.v | tee $(BUILD)/synth/cell_count.txt
	touch $@

$(FLOORPLAN_DONE): | $(SYNTH_DONE)
	rm -rf $(BUILD)/floorplan && mkdir -p $(BUILD)/floorplan
	RESULTS_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/synth.v \
	  $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan/floorplan.log; exit 1; }
	grep -E '^(Floorplan|Scan|Power|Gate):' $(BUILD)/floorplan/floorplan.log
	touch $@

$(PLACE_DONE): | $(FLOORPLAN_DONE)
	rm -rf $(BUILD)/place && mkdir -p $(BUILD)/place
	RESULTS_DIR=$(BUILD)/place DB_IN=$(BUILD)/floorplan/floorplan.odb \
	  $(PNR_RUN) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -30 $(BUILD)/place/place.log; exit 1; }
	grep -E '^(Scan|Gate|Place|Spares):' $(BUILD)/place/place.log
	touch $@

$(CTS_DONE): | $(PLACE_DONE)
	rm -rf $(BUILD)/cts && mkdir -p $(BUILD)/cts
	RESULTS_DIR=$(BUILD)/cts DB_IN=$(BUILD)/place/placed.odb \
	  $(PNR_RUN) flow/clock.tcl > $(BUILD)/cts/cts.log 2>&1 || { tail -30 $(BUILD)/cts/cts.log; exit 1; }
	grep -E '^(Gate|Clock):' $(BUILD)/cts/cts.log
	RESULTS_DIR=$(BUILD)/cts DB_IN=$(BUILD)/cts/cts.odb SDC_FILE=$(SHIFT_SDC_FILE) \
	  $(PNR_RUN) flow/shift_hold.tcl > $(BUILD)/cts/shift_hold.log 2>&1 || { tail -30 $(BUILD)/cts/shift_hold.log; exit 1; }
	grep -E '^Clock:' $(BUILD)/cts/shift_hold.log
	for corner in slow fast; do \
	  CORNER=$$corner DB_IN=$(BUILD)/cts/cts.odb $(PNR_RUN) scripts/clock_branches.tcl > $(BUILD)/cts/clock_branches_$$corner.txt 2>&1 || exit 1; \
	  grep -A12 '^Clock branches' $(BUILD)/cts/clock_branches_$$corner.txt | grep -v '^\[\|^read'; \
	done
	touch $@

$(GLOBAL_ROUTE_DONE): | $(CTS_DONE)
	rm -rf $(BUILD)/global_route && mkdir -p $(BUILD)/global_route
	RESULTS_DIR=$(BUILD)/global_route DB_IN=$(BUILD)/cts/cts.odb \
	  $(PNR_RUN) flow/global_route.tcl > $(BUILD)/global_route/global_route.log 2>&1 || { tail -30 $(BUILD)/global_route/global_route.log; exit 1; }
	grep -E '^Route:' $(BUILD)/global_route/global_route.log
	python3 scripts/congestion_map.py $(BUILD)/global_route/congestion_repaired.rpt $(BUILD)/global_route/global_route.def $(BUILD)/global_route/congestion.png
	touch $@

$(ROUTE_DONE): | $(GLOBAL_ROUTE_DONE)
	rm -rf $(BUILD)/route && mkdir -p $(BUILD)/route
	RESULTS_DIR=$(BUILD)/route DB_IN=$(BUILD)/global_route/global_route.odb \
	  $(PNR_RUN) flow/detail_route.tcl > $(BUILD)/route/route.log 2>&1 || { tail -30 $(BUILD)/route/route.log; exit 1; }
	grep -E '^(Gate|Route):' $(BUILD)/route/route.log
	touch $@

$(FINAL_DONE): | $(ROUTE_DONE)
	rm -rf $(BUILD)/final && mkdir -p $(BUILD)/final
	RESULTS_DIR=$(BUILD)/final DB_IN=$(BUILD)/route/route.odb \
	  $(PNR_RUN) flow/final.tcl > $(BUILD)/final/final.log 2>&1 || { tail -30 $(BUILD)/final/final.log; exit 1; }
	python3 scripts/stream_gds.py $(BUILD)/final/final.def $(BUILD)/final/final.gds \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(LEF_FILES) --cells $(GDS_FILES)
	touch $@

# Release 1.1 ECO
# The 1.0 RTL and scripts above stay as they were, so the stages above rebuild
# the 1.0 routed database. The ECO's RTL and test changes are patches in eco/,
# applied here to a copy of rtl/ and tb/, which eco/design.json describes.
ECO := build/eco
ECO_PATCHES := eco/start_up.patch eco/tests.patch
ECO_SOURCES_KEY := $(shell cat rtl/*.sv tb/*.sv tb/*.f $(ECO_PATCHES) | sha256sum | cut -c1-16)
ECO_SOURCES_DONE := $(ECO)/src/done.$(ECO_SOURCES_KEY)

# Sources and design description of the bench runs of start-up-rtl,
# bench-probes and the netlist benches, which the derivative's settings replace
BENCH_SOURCES_TARGET ?= eco-sources
BENCH_SOURCES ?= $(ECO)/src
BENCH_DESIGN ?= eco/design.json

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES_DONE)

$(ECO_SOURCES_DONE):
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r rtl tb $(ECO)/src/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO)/src < $$patch || exit 1; \
	done
	touch $@

# Start-up from unknown and random states
# Every run of the bench starts once in four states, with each register
# without reset and each macro word unknown, and once for each seed from
# random two-state values. A netlist run takes 1 to 8 s in four states and 4
# to 152 s from a random start, so the random netlist runs are a subset.
START_UP := build/start_up
START_UP_RTL ?= $(START_UP)/rtl
START_UP_MODES ?= four-state random:1 random:2 random:3
START_UP_NETLIST ?= $(ECO)/final/final.v
START_UP_NETLIST_DIR ?= $(START_UP)
START_UP_NETLIST_SEED ?= 1
START_UP_NETLIST_RUNS ?= workload tap_mbist resets ring_config idle
START_UP_V10 := $(START_UP)/v1.0

.PHONY: start-up-rtl start-up-netlist start-up-v1.0 start-up-v1.0-rtl start-up-v1.0-netlist start-up-v1.0-sources
.PHONY: test-start-up

start-up-rtl: $(BENCH_SOURCES_TARGET)
	START_UP_MODES="$(START_UP_MODES)" $(START_UP_RUN) $(START_UP_RTL) $(BENCH_SOURCES) $(BENCH_DESIGN)

start-up-netlist: $(BENCH_SOURCES_TARGET)
	@status=0; \
	START_UP_MODES=four-state $(START_UP_RUN) $(START_UP_NETLIST_DIR)/netlist_four_state $(BENCH_SOURCES) $(BENCH_DESIGN) \
	  $(START_UP_NETLIST) || status=1; \
	START_UP_MODES=random:$(START_UP_NETLIST_SEED) START_UP_RUNS="$(START_UP_NETLIST_RUNS)" \
	  $(START_UP_RUN) $(START_UP_NETLIST_DIR)/netlist_random $(BENCH_SOURCES) $(BENCH_DESIGN) $(START_UP_NETLIST) || status=1; \
	exit $$status

# tap_mbist alone on the released netlist from unknown contents, with the
# mismatches of its read-back after scan mode
TAP_MBIST_NETLIST ?= $(START_UP_NETLIST_DIR)/tap_mbist
.PHONY: tap-mbist-netlist test-macro-hold

# Raise the bench's error limit so that the read-back always ends and prints
# its count. The bench stops at its tenth error, and the grade's netlist
# without the macro hold fails exactly ten reads of the read-back, so the
# count line was never printed.
TAP_MBIST_MAX_ERRORS := 100000

tap-mbist-netlist: $(BENCH_SOURCES_TARGET)
	@status=0; \
	START_UP_OPTIONS="$(START_UP_OPTIONS) +max_errors=$(TAP_MBIST_MAX_ERRORS)" \
	START_UP_MODES=four-state START_UP_RUNS=tap_mbist $(START_UP_RUN) $(TAP_MBIST_NETLIST) $(BENCH_SOURCES) \
	  $(BENCH_DESIGN) $(START_UP_NETLIST) || status=1; \
	grep -hE "read back after scan mode in [0-9]+ cycles, [1-9]" $(TAP_MBIST_NETLIST)/four-state/tap_mbist*.log; \
	grep -hE "^ERROR .* (RATE|SHAPE|PERIOD)\([0-9]+\) read" $(TAP_MBIST_NETLIST)/four-state/tap_mbist*.log | head -5; \
	exit $$status

# R7's macro hold on the released netlist. The RTL has no chains, so only a
# netlist leaves pattern bits in the macro pin registers when scan mode ends.
# tap_mbist must pass on the netlist, and its read-back of every profile and
# period must fail on a copy whose macros are held only while test_mode is set.
MACRO_HOLD := $(START_UP_NETLIST_DIR)/macro_hold

test-macro-hold: $(BENCH_SOURCES_TARGET)
	rm -rf $(MACRO_HOLD) && mkdir -p $(MACRO_HOLD)
	python3 scripts/macro_hold_undo.py $(START_UP_NETLIST) --prefix "$(CORE_PATH)" -o $(MACRO_HOLD)/undone.v
	$(MAKE) --no-print-directory tap-mbist-netlist TAP_MBIST_NETLIST=$(MACRO_HOLD)/held
	@if $(MAKE) --no-print-directory tap-mbist-netlist TAP_MBIST_NETLIST=$(MACRO_HOLD)/undone \
	  START_UP_NETLIST=$(MACRO_HOLD)/undone.v > $(MACRO_HOLD)/undone.log 2>&1; then \
	  echo "Macro hold: FAIL (tap_mbist passed on the netlist without the macro hold)"; exit 1; fi
	@grep -E "^ERROR|read back after scan mode" $(MACRO_HOLD)/undone.log || \
	  { echo "Macro hold: FAIL (no read-back mismatch after scan mode, see $(MACRO_HOLD)/undone.log)"; exit 1; }
	@echo "Macro hold: PASS (the read-back after scan mode fails on the netlist without the macro hold)"

# Release 1.0 under the ECO's bench, so that only the design differs. With
# START_UP_V10_PATCHES empty the bench is 1.0's own, which prints no start
# state, so every run also fails for that.
START_UP_V10_PATCHES ?= eco/tests.patch

start-up-v1.0-sources:
	rm -rf $(START_UP_V10)/src && mkdir -p $(START_UP_V10)/src
	cp -r rtl tb $(START_UP_V10)/src/
	for patch in $(START_UP_V10_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(START_UP_V10)/src < $$patch || exit 1; \
	done

start-up-v1.0-rtl: start-up-v1.0-sources
	START_UP_MODES="$(START_UP_MODES)" $(START_UP_RUN) $(START_UP_V10)/rtl $(START_UP_V10)/src design.json

start-up-v1.0-netlist: start-up-v1.0-sources
	@status=0; \
	START_UP_MODES=four-state $(START_UP_RUN) $(START_UP_V10)/netlist_four_state $(START_UP_V10)/src design.json \
	  $(BUILD)/final/final.v || status=1; \
	START_UP_MODES=random:$(START_UP_NETLIST_SEED) START_UP_RUNS="$(START_UP_NETLIST_RUNS)" \
	  $(START_UP_RUN) $(START_UP_V10)/netlist_random $(START_UP_V10)/src design.json $(BUILD)/final/final.v \
	  || status=1; \
	exit $$status

start-up-v1.0:
	@status=0; \
	$(MAKE) --no-print-directory start-up-v1.0-rtl || status=1; \
	$(MAKE) --no-print-directory start-up-v1.0-netlist || status=1; \
	exit $$status

# The runner must fail a run that hangs, one with no verdict, random starts
# whose words are all alike, a seed whose runs miss an equal start group, and
# the four-state start of release 1.0
START_UP_CASES := $(START_UP)/cases

test-start-up: eco-sources start-up-v1.0-sources
	@rm -rf $(START_UP_CASES) && mkdir -p $(START_UP_CASES)
	@if START_UP_MODES=four-state START_UP_RUNS=idle START_UP_TIMEOUT=5 START_UP_LIST=tests/cases/start_up_silent.f \
	  START_UP_OPTIONS=+hang $(START_UP_RUN) $(START_UP_CASES)/hang . design.json > $(START_UP_CASES)/hang.log 2>&1; then \
	  echo "start_up passed a run that hangs"; exit 1; fi
	@grep -E "idle FAIL \(.*time-out after 5 s" $(START_UP_CASES)/hang.log && \
	  grep -E "^Start-up: FAIL \(1 of 1 runs" $(START_UP_CASES)/hang.log || \
	  { echo "start_up failed the hanging run for another reason"; exit 1; }
	@if START_UP_MODES=four-state START_UP_RUNS=idle START_UP_LIST=tests/cases/start_up_silent.f \
	  $(START_UP_RUN) $(START_UP_CASES)/silent . design.json > $(START_UP_CASES)/silent.log 2>&1; then \
	  echo "start_up passed a run with no verdict"; exit 1; fi
	@grep -E "idle FAIL \(.*no verdict" $(START_UP_CASES)/silent.log || \
	  { echo "start_up failed the run with no verdict for another reason"; exit 1; }
	@if START_UP_MODES=random:1 START_UP_RUNS=idle START_UP_WORDS=alike \
	  $(START_UP_RUN) $(START_UP_CASES)/alike $(ECO)/src eco/design.json > $(START_UP_CASES)/alike.log 2>&1; then \
	  echo "start_up passed random starts with every word alike"; exit 1; fi
	@grep -E "idle FAIL \(.*starts with every word equal to word 0" $(START_UP_CASES)/alike.log || \
	  { echo "start_up failed the alike words for another reason"; exit 1; }
	@if START_UP_MODES=random:1 START_UP_RUNS=idle \
	  $(START_UP_RUN) $(START_UP_CASES)/no_equal $(ECO)/src eco/design.json > $(START_UP_CASES)/no_equal.log 2>&1; then \
	  echo "start_up passed a seed that met no equal start group"; exit 1; fi
	@grep -E "^Start-up: FAIL \(0 of 1 runs, random:1 missed a start group equal" $(START_UP_CASES)/no_equal.log || \
	  { echo "start_up failed the seed without an equal start group for another reason"; exit 1; }
	@if START_UP_MODES=four-state START_UP_RUNS=workload \
	  $(START_UP_RUN) $(START_UP_CASES)/v1.0 $(START_UP_V10)/src design.json > $(START_UP_CASES)/v1.0.log 2>&1; then \
	  echo "start_up passed the four-state start of release 1.0"; exit 1; fi
	@grep -E "workload FAIL \(.*profiles without the group of their last move" $(START_UP_CASES)/v1.0.log || \
	  { echo "start_up failed release 1.0 for another reason"; exit 1; }
	@echo "start_up rejected a hang, no verdict, alike words, no equal start group and release 1.0 as expected"

# Functional ECO on the 1.0 routed database
# The new RTL is synthesized as 1.0 was, the registers and ports whose cones
# changed in function are found by comparing the two netlists, and their new
# cones are copied into the routed database, placed, routed and repaired there.
# The base is read as it stands and never rebuilt from here. Its key is the
# 1.0 final stage's key, known before the base exists, so that one make run
# and the runs it starts agree on the ECO's stages.
include tools/eco.mk
ECO_BASE := $(BUILD)
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))' 2>/dev/null)
ECO_RTL_PATCHES := $(shell grep -l '^+++ b/rtl/' $(ECO_PATCHES) 2>/dev/null)
ECO_LIBERTY := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_SYNTH_KEY := $(shell echo '$(call hash,rtl/*.sv $(ECO_RTL_PATCHES) $(SDC_FILES) tools/synth.tcl tools/tools.mk) $(MACROS) $(SYNTH_PARAMETERS)' | sha256sum | cut -c1-16)
ECO_CONES_KEY := $(shell echo '$(ECO_SYNTH_KEY) $(notdir $(FINAL_DONE)) $(call hash,scripts/eco_cones.py)' | sha256sum | cut -c1-16)
ECO_ROUTE_KEY := $(shell echo '$(ECO_CONES_KEY) $(call hash,flow/eco_route.tcl flow/setup.tcl flow/checks.tcl eco/hogfish.tcl tools/eco.mk $(ECO_ROUTE_REPAIR))' | sha256sum | cut -c1-16)
ECO_FINAL_KEY := $(shell echo '$(ECO_ROUTE_KEY) $(call hash,flow/final.tcl scripts/stream_gds.py scripts/scan_chains.py)' | sha256sum | cut -c1-16)

ECO_SYNTH_DONE := $(ECO)/synth/done.$(ECO_SYNTH_KEY)
ECO_CONES_DONE := $(ECO)/cones/done.$(ECO_CONES_KEY)
ECO_ROUTE_DONE := $(ECO)/route/done.$(ECO_ROUTE_KEY)
ECO_FINAL_DONE := $(ECO)/final/done.$(ECO_FINAL_KEY)

.PHONY: eco-synth eco-cones eco-route eco-final eco-equiv
eco-synth: $(ECO_SYNTH_DONE)
eco-cones: $(ECO_CONES_DONE)
eco-route: $(ECO_ROUTE_DONE)
eco-final: $(ECO_FINAL_DONE)

$(ECO_SYNTH_DONE): | $(ECO_SOURCES_DONE)
	@test -n "$(ECO_RTL_FILES)" || { echo "no RTL files: eco/design.json is missing or empty"; exit 1; }
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	TOP=$(DESIGN_NAME) SYNTH_DIR=$(ECO)/synth SYNTH_SDC=$(SDC_FILE) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(SYNTH_RUN) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	grep "^Synthesis:" $(ECO)/synth/synth.log
	python3 scripts/count_cells.py $(ECO)/synth/synth.v | tee $(ECO)/synth/cell_count.txt
	touch $@

$(ECO_CONES_DONE): | $(ECO_SYNTH_DONE)
	@for file in $(ECO_BASE)/synth/synth.v $(ECO_BASE)/final/final.v $(ECO_BASE)/final/final.odb; do \
	  test -f $$file || { echo "ECO: no base file $$file; build release 1.0 with make final first"; exit 1; }; \
	done
	rm -rf $(ECO)/cones && mkdir -p $(ECO)/cones
	python3 scripts/eco_cones.py --old $(ECO_BASE)/synth/synth.v --new $(ECO)/synth/synth.v --base $(ECO_BASE)/final/final.v \
	  --liberty $(ECO_LIBERTY) -o $(ECO)/cones/patch.tsv > $(ECO)/cones/cones.log 2>&1 || { tail -20 $(ECO)/cones/cones.log; exit 1; }
	grep -v '^Cones: root ' $(ECO)/cones/cones.log
	touch $@

$(ECO_ROUTE_DONE): | $(ECO_CONES_DONE)
	rm -rf $(ECO)/route && mkdir -p $(ECO)/route
	RESULTS_DIR=$(ECO)/route DB_IN=$(ECO_BASE)/final/final.odb ECO_PATCH=$(ECO)/cones/patch.tsv ECO_FILE=eco/hogfish.tcl \
	  $(PNR_RUN) flow/eco_route.tcl > $(ECO)/route/eco.log 2>&1 || { tail -30 $(ECO)/route/eco.log; exit 1; }
	grep -E '^(ECO|Gate):' $(ECO)/route/eco.log
	touch $@

# Write the final views as the 1.0 final stage does, and hold the chains to
# their rules
$(ECO_FINAL_DONE): | $(ECO_ROUTE_DONE)
	rm -rf $(ECO)/final && mkdir -p $(ECO)/final
	RESULTS_DIR=$(ECO)/final DB_IN=$(ECO)/route/eco.odb \
	  $(PNR_RUN) flow/final.tcl > $(ECO)/final/final.log 2>&1 || { tail -30 $(ECO)/final/final.log; exit 1; }
	python3 scripts/stream_gds.py $(ECO)/final/final.def $(ECO)/final/final.gds \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(LEF_FILES) --cells $(GDS_FILES)
	python3 scripts/scan_chains.py $(ECO)/final/final.v -o $(ECO)/final/scan_chains.json > $(ECO)/final/scan_chains.log 2>&1 || \
	  { grep -E 'ERROR|FAIL' $(ECO)/final/scan_chains.log | head -20; exit 1; }
	grep -E '^Scan chains: (lengths|flops left|PASS)' $(ECO)/final/scan_chains.log
	touch $@

# Density fill of the released layout, which is the ECO's final stage unless
# the block names another. The metal fill goes into the database and the Activ
# fill into the GDS alone. The stage removes the fill of any earlier run first,
# so it runs again as it is after a later change of the database. Once the
# database is written, every net's wires and vias in it are compared with the
# routed database's, and the stage stops on any difference.
LAYOUT ?= $(ECO)/final
LAYOUT_KEY ?= $(ECO_FINAL_KEY)
LAYOUT_DONE ?= $(ECO_FINAL_DONE)
FILL ?= $(ECO)/fill
FILL_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

# Nets with less setup slack than this at the slow corner, in any mode, keep
# fill further off. They are found by the sign-off's extractor and timer, which
# OpenROAD runs. After each pass, a net keeps the fill further off again where
# its worst path lost the second figure or more to the fill, counted as
# grounded, and the fill added the given share or more to the net's own wire
# capacitance, for at most the given number of passes. The loss is well under
# the 0.1 ns that make fill-timing allows any endpoint to lose. Widening every
# net of such paths took Metal2 under its window floor.
FILL_SLACK_NS := 1.5
FILL_WIDEN_NS := 0.04
FILL_WIDEN_SHARE := 0.1
FILL_PASSES ?= 3
FILL_STA_RUN = openroad -no_splash -no_init -threads 1 -exit

# With FILL_CLOCK_WIDE at 1, every clock net takes the clock keep-out from the
# first pass, whatever its slack, because the fill loads the short branches
# behind small tree buffers as it loads data nets (a 22.6 fF branch of the
# 1.x tree gained 9 fF). FILL_WIDEN_PATH_NS and FILL_WIDEN_PATH_FF, when set,
# give the path keep-out to every net of a path that lost that much where the
# fill added that capacitance to it. These settings join the stage key only
# when they are on, so that a fill made without them keeps its key.
FILL_CLOCK_WIDE ?= 0
export FILL_CLOCK_WIDE
FILL_WIDEN_PATH_NS ?=
FILL_WIDEN_PATH_FF ?=

FILL_KEY := $(shell echo '$(LAYOUT_KEY) $(call hash,flow/fill.tcl flow/fill.py flow/fill_passes.sh scripts/fill_nets.tcl scripts/fill_nets.py scripts/open_abstract.py scripts/stream_gds.py scripts/wiring_dump.tcl scripts/wiring_compare.py $(FILL_RULES) $(SDC_FILES) $(MODE_SDC_FILES)) $(FILL_SLACK_NS) $(FILL_WIDEN_NS) $(FILL_WIDEN_SHARE) $(FILL_PASSES)$(if $(filter 1,$(FILL_CLOCK_WIDE)), clock-wide)$(if $(FILL_WIDEN_PATH_NS), widen-path $(FILL_WIDEN_PATH_NS) $(FILL_WIDEN_PATH_FF))' | sha256sum | cut -c1-16)
FILL_DONE := $(FILL)/done.$(FILL_KEY)

.PHONY: fill
fill: $(FILL_DONE)

$(FILL_DONE): | $(LAYOUT_DONE)
	rm -rf $(FILL) && mkdir -p $(FILL)
	FILL_SLACK_NS=$(FILL_SLACK_NS) FILL_WIDEN_NS=$(FILL_WIDEN_NS) FILL_WIDEN_SHARE=$(FILL_WIDEN_SHARE) FILL_PASSES=$(FILL_PASSES) STA_RUN="$(FILL_STA_RUN)" \
	  FILL_WIDEN_PATH_NS=$(FILL_WIDEN_PATH_NS) FILL_WIDEN_PATH_FF=$(FILL_WIDEN_PATH_FF) \
	  DEF_IN=$(LAYOUT)/final.def GDS_IN=$(LAYOUT)/final.gds TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  FILL_RULES=$(FILL_RULES) bash flow/fill_passes.sh $(FILL)
	RESULTS_DIR=$(FILL) DB_IN=$(LAYOUT)/final.odb FILL_SHAPES=$(FILL)/database_fill.txt \
	  $(PNR_RUN) flow/fill.tcl > $(FILL)/database.log 2>&1 || { tail -20 $(FILL)/database.log; exit 1; }
	grep '^Fill:' $(FILL)/database.log
	DB_IN=$(LAYOUT)/final.odb WIRING_OUT=$(FILL)/wiring_routed.txt \
	  $(PNR_RUN) scripts/wiring_dump.tcl > $(FILL)/wiring_routed.log 2>&1 || { tail -5 $(FILL)/wiring_routed.log; exit 1; }
	DB_IN=$(FILL)/final.odb WIRING_OUT=$(FILL)/wiring_filled.txt \
	  $(PNR_RUN) scripts/wiring_dump.tcl > $(FILL)/wiring_filled.log 2>&1 || { tail -5 $(FILL)/wiring_filled.log; exit 1; }
	grep -h '^Wiring dump:' $(FILL)/wiring_routed.log $(FILL)/wiring_filled.log
	python3 scripts/wiring_compare.py $(FILL)/wiring_routed.txt $(FILL)/wiring_filled.txt > $(FILL)/wiring.log 2>&1 || \
	  { grep -v '^Wiring: reading' $(FILL)/wiring.log; exit 1; }
	grep -E '^Wiring: (fill|PASS)' $(FILL)/wiring.log
	python3 scripts/stream_gds.py $(FILL)/final.def $(FILL)/streamed.gds \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(LEF_FILES) --cells $(GDS_FILES)
	python3 flow/fill.py merge $(FILL)/streamed.gds $(FILL)/final.gds \
	  --database-fill $(FILL)/database_fill.txt --gds-fill $(FILL)/gds_fill.txt
	rm $(FILL)/streamed.gds
	touch $@

# The wiring comparison must pass the filled database written back unchanged
# and stop on one signal segment or one supply box moved by 10 nm, and on a
# dump cut short
.PHONY: test-wiring
test-wiring: $(FILL_DONE)
	PNR_RUN="$(PNR_RUN)" bash tests/wiring_cases.sh $(FILL)

# Parasitics with the density fill
# Sign-off's extractor skips the fill objects of the database. Each corner is
# extracted here twice from the filled DEF: as sign-off does, which is the
# lower bound, and with the fill's rectangles added to the database as grounded
# wires, which bounds from above what the floating fill adds. OpenROAD runs
# these sessions because its extractor is the one that sign-off uses. The
# hand-off views take the SPEFs by their names here.
FILL_EXTRACT ?= $(ECO)/fill_extract
FILL_EXTRACT_GDS ?= $(FILL)/final.gds
FILL_EXTRACT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_CORNERS := slow typ fast
FILL_EXTRACT_KEY := $(shell echo '$(FILL_KEY) $(FILL_EXTRACT_GDS) $(call hash,scripts/fill_extract.tcl scripts/fill_shapes.py scripts/check_annotation.tcl scripts/lef_resistance.tcl scripts/scale_spef.py $(FILL_EXTRACT_RULES))' | sha256sum | cut -c1-16)
FILL_EXTRACT_DONE := $(FILL_EXTRACT)/done.$(FILL_EXTRACT_KEY)
FILL_EXTRACT_LOGS := $(foreach corner,$(FILL_CORNERS),$(FILL_EXTRACT)/$(corner).log)

.PHONY: fill-extract
fill-extract: $(FILL_EXTRACT_DONE)

$(FILL_EXTRACT_DONE): | $(FILL_DONE)
	rm -rf $(FILL_EXTRACT) && mkdir -p $(FILL_EXTRACT)
	python3 scripts/fill_shapes.py $(FILL_EXTRACT_GDS) --top $(DESIGN_NAME) -o $(FILL_EXTRACT)/fill_shapes.txt
	$(MAKE) --no-print-directory -j3 -k $(FILL_EXTRACT_LOGS)
	@grep -h -E '^Fill extract: [a-z]+: (wire capacitance|PASS)' $(FILL_EXTRACT_LOGS)
	touch $@

# One session for each corner, side by side
$(FILL_EXTRACT)/%.log:
	CORNER=$* RESULTS_DIR=$(FILL_EXTRACT) FILL_SHAPES=$(FILL_EXTRACT)/fill_shapes.txt DEF_IN=$(FILL)/final.def \
	  $(FILL_STA_RUN) scripts/fill_extract.tcl > $@.part 2>&1 || { grep '^Fill extract' $@.part | tail -3; exit 1; }
	mv $@.part $@

# Timing with the density fill
# Every mode is timed at every corner with each of the two SPEFs, and each
# session writes the setup and hold slack of every endpoint under both bounds.
# The summary then holds the endpoints to the limits below and writes
# summary.json, which the hand-off views and the integration notes read.
FILL_TIMING ?= $(ECO)/fill_timing
FILL_TIMING_SIGNOFF ?= build/signoff/$(BLOCK)/report.json
FILL_TIMING_MODES := func shift capture mbist
FILL_TIMING_LOGS := $(foreach corner,$(FILL_CORNERS),$(foreach mode,$(FILL_TIMING_MODES),$(FILL_TIMING)/$(mode)_$(corner).log))

# At the slow corner, no endpoint with less setup slack than the window, with
# or without the fill, may lose more than the limit to it. The window is the
# fill stage's own FILL_SLACK_NS, so that every endpoint whose paths the
# keep-out protects is held. A protected path lost 49 ps with the fill counted
# as grounded, so a loss of more than twice that marks a path that the
# keep-out missed.
FILL_SETUP_WINDOW_NS := 1.5
FILL_SETUP_LOSS_NS := 0.1

.PHONY: fill-timing fill-timing-summary test-fill-timing
fill-timing: $(FILL_EXTRACT_DONE)
	rm -rf $(FILL_TIMING) && mkdir -p $(FILL_TIMING)
	$(MAKE) --no-print-directory -j4 -k $(FILL_TIMING_LOGS)
	@grep -h -E '^Fill timing: (calibration|[a-z]+ [a-z]+ (setup|hold) WNS)' $(FILL_TIMING_LOGS)
	$(MAKE) --no-print-directory fill-timing-summary

# One session for each mode and corner, four side by side
$(FILL_TIMING)/%.log:
	mkdir -p $(FILL_TIMING)/$*
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) RESULTS_DIR=$(FILL_TIMING)/$* \
	  SPEF_DIR=$(FILL_EXTRACT) DEF_IN=$(FILL)/final.def SIGNOFF_REPORT=$(FILL_TIMING_SIGNOFF) \
	  $(FILL_STA_RUN) scripts/fill_timing.tcl > $@.part 2>&1 || { grep '^Fill timing' $@.part | tail -3; exit 1; }
	mv $@.part $@

fill-timing-summary:
	python3 scripts/fill_timing_summary.py $(FILL_TIMING) --modes $(FILL_TIMING_MODES) --corners $(FILL_CORNERS) \
	  --window $(FILL_SETUP_WINDOW_NS) --loss $(FILL_SETUP_LOSS_NS) -o $(FILL_TIMING)/summary.json

# The stages must refuse a GDS without fill, an empty fill list, fill outside
# the die or on a missing layer, fill that lowers the capacitance, a net left
# without parasitics, a report without the typical figures, missing parasitics
# and paths that miss endpoints. The summary must refuse a missing session, an
# endpoint missing with and without its count, a short session record, a slack
# that is not a number, a setup loss, a hold miss and a setup miss. The cases
# start from the sessions of the last make fill-timing.
test-fill-timing: $(FILL_EXTRACT_DONE)
	FILL_STA_RUN="$(FILL_STA_RUN)" FILL_SETUP_WINDOW_NS=$(FILL_SETUP_WINDOW_NS) FILL_SETUP_LOSS_NS=$(FILL_SETUP_LOSS_NS) \
	  bash tests/fill_timing_cases.sh $(FILL_EXTRACT) $(FILL_TIMING) $(FILL)/final.def \
	  $(FILL_TIMING_SIGNOFF) $(LAYOUT)/final.gds $(FILL_TIMING)_cases

# Prove the ECO's netlist equal to the changed RTL
eco-equiv: $(ECO_FINAL_DONE)
	$(EQUIV_RUN) $(ECO)/final/final.v $(ECO)/synth/stages $(ECO)/equiv $(ECO_RTL_FILES)

# Write release 1.1's frozen section, against the 1.0 routed database, from the
# cells that the ECO removed. The configuration of 1.2 holds its own section,
# against the 1.1 database, so this one goes to a file of its own.
.PHONY: eco-frozen eco-signoff
eco-frozen: $(ECO_ROUTE_DONE)
	printf '[files]\n' > $(ECO)/route/frozen_1_1.toml
	python3 scripts/eco_frozen.py $(ECO)/route/removed.txt --registers $(ECO)/route/registers.txt \
	  --config $(ECO)/route/frozen_1_1.toml --start $(ECO_BASE)/final/final.def

eco-signoff: $(ECO_FINAL_DONE)
	signoff run signoff/hogfish.toml --only frozen,equiv,placement,routing,antenna --out build/signoff/eco

# The stages must refuse a missing base, a changed register clock, a reused
# net that a false proof matched, a new register that no chain can take, a
# register left without a clock and a new cell on a clock net, and must stitch
# a new register that a chain can take
.PHONY: test-eco
test-eco: $(ECO_FINAL_DONE)
	PNR_RUN="$(PNR_RUN)" bash tests/eco_cases.sh $(ECO) $(ECO_BASE)

# Hand-off views: the abstract, the constraints of each mode, a timing model and
# two sets of parasitics for each corner, the netlist, the layout, the scan
# chains and the clock tables. The models are timed from the written func
# constraints, so the modes come first, and every corner runs in a session of
# its own. The released layout is the ECO's on the 1.0 routed database unless
# the block names another, and its GDS carries the density fill. Each corner's
# parasitics are the fill's two bounds from the fill-extract stage, with the
# fill as grounded wires and without it. The chip times each corner with both,
# and the corner's model takes the worse of the two in every table.
VIEWS ?= $(ECO)/views
HANDOFF ?= build/handoff
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)

# A block other than hogfish gives the tables of its own notes, the figures
# that the read-back holds its views to and the settings of its bad views
VIEWS_TABLES_ARGS ?=
VIEWS_CHECK_ARGS ?=
VIEWS_CASES_ENV ?=

views: $(LAYOUT_DONE) $(FILL_DONE) $(FILL_EXTRACT_DONE)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for view in lef func shift capture mbist slow typ fast; do \
	  VIEW=$$view RESULTS_DIR=$(VIEWS) DB_IN=$(FILL)/final.odb GDS_IN=$(FILL)/final.gds SPEF_DIR=$(FILL_EXTRACT) \
	    $(PNR_RUN) flow/views.tcl > $(VIEWS)/$$view.log 2>&1 || { tail -20 $(VIEWS)/$$view.log; exit 1; }; \
	  grep -hE '^(Views|Abstract|Model merge):' $(VIEWS)/$$view.log || true; \
	  ! grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(VIEWS)/$$view.log || \
	    { echo "Views: FAIL (the $$view constraints name what the layout lacks)"; exit 1; }; \
	done
	cp $(LAYOUT)/final.v $(VIEWS)/$(DESIGN_NAME).v
	cp $(FILL)/final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp $(FILL)/fill.json $(VIEWS)/fill.json
	python3 scripts/scan_chains.py $(LAYOUT)/final.v -o $(VIEWS)/scan_chains.json
	for corner in slow fast; do \
	  CORNER=$$corner ROUTED=1 DB_IN=$(LAYOUT)/final.odb \
	    $(PNR_RUN) scripts/clock_branches.tcl > $(VIEWS)/clock_branches_$$corner.txt 2>&1 || exit 1; \
	  grep '^Clock: [a-z_]* registers' $(VIEWS)/clock_branches_$$corner.txt; \
	done
	python3 scripts/integration_tables.py $(VIEWS) --commit "$(LAYOUT_COMMIT)"$(if $(VIEWS_TABLES_ARGS), $(VIEWS_TABLES_ARGS)) -o $(VIEWS)/integration_tables.rst
	ls $(VIEWS) | grep -v '\.log$$'

# Read every view back as the chip's tools would, route a chip onto every pin
# and supply tap of the abstract, time every mode at every corner with both
# parasitics, and hold the integration notes' generated tables to the views.
# The views' hold is also timed with sign-off's library, constraints and timer,
# so that only the parasitics differ from the fill timing, and no endpoint may
# hold more than the tolerance above the worse of the fill's two bounds there.
# The tolerance only covers the rounding of the endpoint tables.
VIEWS_HOLD_TOLERANCE_NS := 0.0001

check-views:
	PNR_RUN="$(PNR_RUN)" STA_RUN="$(FILL_STA_RUN)" SIM_RUN="$(SIM_RUN)" python3 scripts/check_views.py all $(VIEWS) \
	  --out $(HANDOFF)/check --models $(DFT_MODELS) --fill-timing $(FILL_TIMING) --hold-tolerance $(VIEWS_HOLD_TOLERANCE_NS)$(if $(VIEWS_CHECK_ARGS), $(VIEWS_CHECK_ARGS))
	python3 scripts/integration_tables.py $(VIEWS) --timing $(HANDOFF)/check/timing.json \
	  --fill-timing $(FILL_TIMING)/summary.json$(if $(VIEWS_TABLES_ARGS), $(VIEWS_TABLES_ARGS)) --check doc/integration.rst

# The read-back must reject a LEF with a pin moved, one with a pin missing, one
# closed over the whole die, one open over the supply straps, an SDC that names
# a missing pin, a SPEF of either bound without a net, views with one bound
# alone, a fill timing without its summary, and notes checked without the
# timing figures. Where the block gives its figures, the read-back must also
# reject an abstract one row short, one without a pin and one without a VDD
# tap, and a netlist expected to carry the VERSION and IDCODE of hogfish.
test-check-views:
	PNR_RUN="$(PNR_RUN)" STA_RUN="$(FILL_STA_RUN)"$(if $(VIEWS_CASES_ENV), $(VIEWS_CASES_ENV)) bash tests/views_cases.sh $(VIEWS) $(HANDOFF)/cases $(FILL_TIMING)

# Apply a list of edits to the placed design, with every other cell locked
eco: $(PLACE_DONE)
	@test -n "$(ECO_FILE)" || { echo "give the edits as ECO_FILE=file"; exit 1; }
	rm -rf $(BUILD)/eco && mkdir -p $(BUILD)/eco
	RESULTS_DIR=$(BUILD)/eco DB_IN=$(BUILD)/place/placed.odb ECO_FILE=$(ECO_FILE) \
	  $(PNR_RUN) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || { tail -30 $(BUILD)/eco/eco.log; exit 1; }
	grep -E '^ECO:' $(BUILD)/eco/eco.log

# Time the placed design in every mode at the slow corner, with the worst paths
# into the wheel's tournament and the descriptor address
PLACE_MODES := func shift capture mbist

.PHONY: place-modes
place-modes: $(PLACE_DONE)
	rm -rf $(BUILD)/place_modes && mkdir -p $(BUILD)/place_modes
	pids=""; for mode in $(PLACE_MODES); do \
	  MODE=$$mode RESULTS_DIR=$(BUILD)/place_modes DB_IN=$(BUILD)/place/placed.odb NUM_CORES=2 \
	    $(PNR_RUN) scripts/place_modes.tcl > $(BUILD)/place_modes/$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^Place modes:' $(foreach mode,$(PLACE_MODES),$(BUILD)/place_modes/$(mode).log); \
	for mode in $(PLACE_MODES); do grep -q "^Place modes: $$mode descriptor_address" $(BUILD)/place_modes/$$mode.log || status=1; done; \
	exit $$status

# The check's figures default to the 1.x floorplan, and a block whose figures
# differ passes its own
FLOORPLAN_FIGURES ?=

check-floorplan: $(PLACE_DONE)
	python3 scripts/check_floorplan.py $(BUILD)/place/placed.def$(if $(FLOORPLAN_FIGURES), $(FLOORPLAN_FIGURES))

# The same rules on the released layout, with the chains read back from its netlist
LAYOUT_CHAINS ?= $(LAYOUT)/scan_chains.json

check-layout-floorplan: $(LAYOUT_DONE)
	python3 scripts/check_floorplan.py $(LAYOUT)/final.def --chains $(LAYOUT_CHAINS)$(if $(FLOORPLAN_FIGURES), $(FLOORPLAN_FIGURES))

# Draw the floorplan and the placement
pictures: $(PLACE_DONE)
	for stage in floorplan place; do \
	  DEF_FILE=$(BUILD)/$$stage/$$( [ $$stage = place ] && echo placed || echo floorplan ).def IMAGE_FILE=$(BUILD)/$$stage/$$stage.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD)/$$stage/picture.log 2>&1 || exit 1; \
	  echo "Picture: $(BUILD)/$$stage/$$stage.png"; \
	done

# The README's picture of the routed block, drawn from the final DEF and reduced
layout-picture: $(LAYOUT_DONE)
	DEF_FILE=$(LAYOUT)/final.def IMAGE_FILE=$(LAYOUT)/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LAYOUT)/picture.log 2>&1
	convert $(LAYOUT)/final.png -resize 640x -strip -colors 64 doc/images/$(BLOCK)_layout.png
	@echo "Picture: doc/images/$(BLOCK)_layout.png"

# Prove the placed netlist, scan and buffers included, equal to the RTL
equiv: $(PLACE_DONE)
	$(EQUIV_RUN) $(BUILD)/place/placed.v $(BUILD)/synth/stages $(BUILD)/equiv $(RTL_FILES)

# Hold the constraints and the placed layout to the sign-off limits
early: $(PLACE_DONE)
	signoff run signoff/hogfish.toml --early $(BUILD)/place/placed.def

# The check must reject a floorplan with a turned macro, a cell in a halo and a pin on the wrong edge
test-check-floorplan:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan rejected tests/cases/floorplan_bad.def as expected"; fi

# The flow's gates must stop each bad case under tests/cases
test-flow-gates: $(FLOORPLAN_DONE)
	PNR_RUN="$(PNR_RUN)" sh tests/flow_gates.sh $(BUILD)/floorplan/floorplan.odb $(BUILD)/flow_gates

# Checks of every landing: sources and bench, then the flow through placement
# Continuous integration: each step runs even when an earlier one fails, and the
# last line counts them
CI_STEPS := ci-function ci-probes ci-start-up ci-place ci-floorplan ci-equiv ci-early ci-function64 ci-probes64 ci-start-up64 ci-identity test-spare-check ci-function133

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "CI: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "CI: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: eco-sources
	signoff run signoff/hogfish.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-probes: bench-probes test-bench-probes

ci-start-up: start-up-rtl test-start-up

# The derivative's bench, coverage and mutants, its probe runs, its start-up runs, and the
# identity check on both blocks
.PHONY: ci-function64 ci-probes64 ci-start-up64 ci-identity
ci-function64: hogfish64-sources
	signoff run signoff/hogfish64.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function64

ci-probes64:
	$(MAKE) --no-print-directory BLOCK=hogfish64 bench-probes

ci-start-up64:
	$(MAKE) --no-print-directory BLOCK=hogfish64 start-up-rtl

ci-identity: identity-1x test-identity-1x

# The speed grade's lock, design and bench checks: its bench is release 1.1's,
# run at 7.5 ns on the grade's sources
.PHONY: ci-function133
ci-function133: hogfish133-sources
	signoff run signoff/hogfish133.toml --only lock,design,bench --out build/signoff/ci-function133

ci-place: place test-flow-gates

ci-floorplan: check-floorplan test-check-floorplan

ci-equiv: equiv

ci-early: early

# Every testbench run with the probes that the sign-off bench may not carry:
# macro port clashes, planted macro faults, root gate enables and the wheel
.PHONY: bench-probes test-bench-probes
PROBES ?= build/probes
PROBES_LIST ?= $(ECO)/bench.f

bench-probes: $(BENCH_SOURCES_TARGET)
	sed -e 's#^rtl/#$(BENCH_SOURCES)/rtl/#' -e 's#^tb/#$(BENCH_SOURCES)/tb/#' $(BENCH_SOURCES)/tb/bench.f > $(PROBES_LIST)
	$(PROBE_RUN) $(PROBES) $(PROBES_LIST)

# The runs must fail when the probes are left out of the file list
test-bench-probes:
	@mkdir -p build
	@if $(PROBE_RUN) build/probes_cases tests/cases/bench_no_probes.f > build/probes_cases.log 2>&1; then \
	  echo "bench-probes passed tests/cases/bench_no_probes.f"; exit 1; fi
	@grep -E "^Probes: FAIL \(([0-9]+) of \1 runs\)" build/probes_cases.log || \
	  { echo "bench-probes failed tests/cases/bench_no_probes.f for another reason"; exit 1; }
	@echo "bench-probes rejected tests/cases/bench_no_probes.f as expected"

# Survivor 6 of the derivative's draw, set aside by hand: the design against the
# mutant at every macro pin and output over the sign-off's runs, where the
# sign-off's own idle-pin analysis does not finish (runs/hogfish64_survivor6.rst)
.PHONY: check-survivor6 test-survivor6-check
PINS := build/hogfish64/pins
PIN_PORTS := 18

check-survivor6: hogfish64-sources
	@test "$(BLOCK)" = hogfish64 || { echo "check-survivor6 needs BLOCK=hogfish64"; exit 2; }
	bash scripts/check_pins.sh $(PINS)/survivor6 $(BENCH_SOURCES) $(BENCH_DESIGN) tests/cases/survivor6.patch $(PIN_PORTS)

# The check must fail on mutants 29 (a BIST address pin of an enabled port) and
# 13 (the TAP's done status), and refuse dumps that it cannot read
test-survivor6-check: hogfish64-sources
	@test "$(BLOCK)" = hogfish64 || { echo "test-survivor6-check needs BLOCK=hogfish64"; exit 2; }
	@failed=0; \
	for case in good:good:0 good:idle_bist_data:0 good:enabled_address:1 good:output_queue:1 \
	    good:unparsed:2 no_cycles:no_cycles:2 good:unfinished:2 good:missing:2; do \
	  design=$${case%%:*}; rest=$${case#*:}; mutant=$${rest%%:*}; expected=$${rest#*:}; \
	  python3 scripts/compare_pins.py tests/cases/pins/$$design.dump tests/cases/pins/$$mutant.dump \
	    --run $$mutant --ports 1 > $(PINS)_$$mutant.log 2>&1; status=$$?; \
	  if [ $$status -eq $$expected ]; then echo "Pin cases: $$mutant exit $$status as expected"; \
	  else echo "Pin cases: $$mutant exit $$status, $$expected expected"; cat $(PINS)_$$mutant.log; failed=1; fi; \
	done; \
	for mutant in 29:tap_mbist:BIST_ADDR 13:tap_mbist:tdo; do \
	  number=$${mutant%%:*}; rest=$${mutant#*:}; run=$${rest%%:*}; pin=$${rest#*:}; \
	  { bash scripts/check_pins.sh $(PINS)/survivor$$number $(BENCH_SOURCES) $(BENCH_DESIGN) \
	    tests/cases/survivor$$number.patch $(PIN_PORTS); echo $$? > $(PINS)_survivor$$number.status; } \
	    | tee $(PINS)_survivor$$number.log; status=$$(cat $(PINS)_survivor$$number.status); \
	  if [ $$status -eq 1 ] && grep -q "^Pins +test=$$run: FAIL" $(PINS)_survivor$$number.log \
	      && grep -q "^  difference.* $$pin: " $(PINS)_survivor$$number.log; then \
	    echo "Pin check: mutant $$number caught at $$pin in $$run as expected"; \
	  else echo "Pin check: mutant $$number not caught at $$pin in $$run (exit $$status)"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# The whole sign-off from a clean checkout, with the project's own checks; every
# step runs even when an earlier one fails, and the last line counts them
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := signoff-run fill-timing signoff-dft start-up-netlist power-ratio current-density check-layout-floorplan check-views

signoff: final eco-final fill views
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "Signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "Signoff: $$step FAILED"; fi; \
	done; \
	echo "Signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff-run signoff-dft
signoff-run:
	signoff run signoff/$(BLOCK).toml $(SIGNOFF_ARGS)

signoff-dft:
	$(MAKE) --no-print-directory test-dft DFT=$(DFT)/final DFT_NETLIST=$(LAYOUT)/final.v

clean-phys:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/eco $(BUILD)/global_route $(BUILD)/route $(BUILD)/final $(BUILD)/views

# Design for test: scan chains, shift, MBIST and reset checks of the netlist

DFT ?= build/dft
DFT_NETLIST ?= $(BUILD)/place/placed.v
DFT_BENCH ?= tb/netlist
DFT_RTL_FILES ?= $(ECO_RTL_FILES)
DFT_DEFINES ?=
DFT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_MODELS = +define+FUNCTIONAL \
  $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(DFT_KIT)/sg13g2_sram/verilog/$(macro).v)

.PHONY: dft-netlist scan-chains scan-sim mbist-sim xcheck test-dft

# Copy the netlist once, so the chain file and every simulation read the same one
dft-netlist:
	@test -f $(DFT_NETLIST) || { echo "DFT: FAIL (no netlist $(DFT_NETLIST))"; exit 1; }
	mkdir -p $(DFT)/cases
	cp $(DFT_NETLIST) $(DFT)/netlist.v
	printf '%s\n' $(DFT_MODELS)$(if $(DFT_DEFINES), $(DFT_DEFINES)) $(DFT)/netlist.v $(DFT_BENCH)/hogfish_tap_tester.sv > $(DFT)/netlist.f

# Extract the chains into the hand-off file and check their rules
scan-chains: dft-netlist
	python3 scripts/scan_chains.py $(DFT)/netlist.v -o $(DFT)/scan_chains.json

# Shift four patterns through every chain in scan mode
scan-sim: scan-chains
	python3 scripts/scan_patterns.py $(DFT)/scan_chains.json -o $(DFT)/scan_vectors.hex
	{ cat $(DFT)/netlist.f; echo $(DFT_BENCH)/hogfish_scan_tb.sv; } > $(DFT)/scan.f
	$(SIM_RUN) $(DFT)/scan_sim.log hogfish_scan_tb $(DFT)/scan.f netlist \
	  +vectors=$(DFT)/scan_vectors.hex $$(cat $(DFT)/scan_vectors.hex.args)
	@grep -q "^Scan shift: PASS" $(DFT)/scan_sim.log || { echo "Scan shift: FAIL (no result in the log)"; exit 1; }

# Run MBIST through the TAP with the kit's functional SRAM models
mbist-sim: dft-netlist
	{ cat $(DFT)/netlist.f; echo $(DFT_BENCH)/hogfish_mbist_tb.sv; } > $(DFT)/mbist.f
	$(SIM_RUN) $(DFT)/mbist_sim.log hogfish_mbist_tb $(DFT)/mbist.f netlist
	@grep -q "^MBIST: PASS" $(DFT)/mbist_sim.log || { echo "MBIST: FAIL (no result in the log)"; exit 1; }

# Reset from X everywhere, on the RTL and on the netlist
xcheck: dft-netlist $(BENCH_SOURCES_TARGET)
	@test -n "$(DFT_RTL_FILES)" || { echo "Reset X check: FAIL (no RTL files: $(BENCH_DESIGN) is missing or empty)"; exit 1; }
	printf '%s\n' $(DFT_MODELS)$(if $(DFT_DEFINES), $(DFT_DEFINES)) $(DFT_RTL_FILES) $(DFT_BENCH)/hogfish_reset_tb.sv > $(DFT)/reset_rtl.f
	{ cat $(DFT)/netlist.f; echo $(DFT_BENCH)/hogfish_reset_tb.sv; } > $(DFT)/reset_netlist.f
	$(SIM_RUN) $(DFT)/reset_rtl.log hogfish_reset_tb $(DFT)/reset_rtl.f
	@grep -q "^Reset X check: PASS" $(DFT)/reset_rtl.log || { echo "Reset X check: FAIL (RTL)"; exit 1; }
	$(SIM_RUN) $(DFT)/reset_netlist.log hogfish_reset_tb $(DFT)/reset_netlist.f netlist
	@grep -q "^Reset X check: PASS" $(DFT)/reset_netlist.log || { echo "Reset X check: FAIL (netlist)"; exit 1; }

# Each check must reject its bad inputs from tests/cases
test-dft: scan-sim mbist-sim xcheck
	bash scripts/dft_cases.sh $(DFT)

# Power: idle ratio and supply current density from the bench's activity on the netlist

POWER ?= build/power
POWER_STAGE ?= final
POWER_RESULTS = $(POWER)/$(POWER_STAGE)
POWER_NETLIST ?= $(LAYOUT)/final.v
POWER_DB ?= $(LAYOUT)/final.odb
POWER_SPEF ?=
POWER_WIRES = $(if $(POWER_SPEF),--spef $(POWER_SPEF),--routed)
POWER_DESIGN ?= eco/design.json
POWER_SOURCES_DONE ?= $(ECO_SOURCES_DONE)
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))' 2>/dev/null)

# The bench is the copy of the sources that the design file names
$(POWER_BENCH): | $(POWER_SOURCES_DONE) ;
POWER_ENV = PNR_RUN="$(PNR_RUN)" ACTIVITY_RUN="$(ACTIVITY_RUN)"

.PHONY: power-activity power-ratio current-density test-power-checks

# Run the idle and workload tests on the netlist, then again for each one's window of activity
$(POWER_RESULTS)/activity.json: $(POWER_NETLIST) $(POWER_BENCH) $(POWER_DESIGN) scripts/power_ratio.py tools/activity.sh
	$(POWER_ENV) python3 scripts/power_ratio.py simulate --design $(POWER_DESIGN) --netlist $(POWER_NETLIST) --out $(POWER_RESULTS)

power-activity: $(POWER_RESULTS)/activity.json

# Idle standard-cell power within 15% of full load
power-ratio: $(POWER_RESULTS)/activity.json
	$(POWER_ENV) python3 scripts/power_ratio.py report --netlist $(POWER_NETLIST) --database $(POWER_DB) \
	  $(POWER_WIRES) --out $(POWER_RESULTS)

# Supply current within 70% of the technology's limit at 1.25 times the workload's power
current-density: $(POWER_RESULTS)/activity.json
	$(POWER_ENV) python3 scripts/current_density.py --database $(POWER_DB) --activity $(POWER_RESULTS)/workload.saif \
	  $(POWER_WIRES) --out $(POWER_RESULTS)/grid

# The ratio must refuse an idle dump of the ports alone and activity timed
# against the constraints of another period, and the grid must fail limits a
# tenth of the technology's
PERIOD_CASE_SDC ?= $(if $(filter hogfish133,$(BLOCK)),constraints/hogfish_func.sdc,constraints/hogfish133_func.sdc)
test-power-checks: $(POWER_RESULTS)/activity.json
	@mkdir -p $(POWER_RESULTS)/cases
	@if $(POWER_ENV) python3 scripts/power_ratio.py report --netlist $(POWER_NETLIST) --database $(POWER_DB) \
	  $(POWER_WIRES) --record $(POWER_RESULTS)/activity.json --out $(POWER_RESULTS)/cases/ports_only \
	  --activity idle=tests/cases/power_ports_only.saif > $(POWER_RESULTS)/cases/ports_only.log 2>&1; then \
	  echo "power_ratio passed tests/cases/power_ports_only.saif"; exit 1; fi
	@grep "^Power ratio: FAIL (the idle activity covers" $(POWER_RESULTS)/cases/ports_only.log || \
	  { echo "power_ratio failed tests/cases/power_ports_only.saif for another reason"; exit 1; }
	@echo "power_ratio rejected tests/cases/power_ports_only.saif as expected"
	@if $(POWER_ENV) python3 scripts/current_density.py --database $(POWER_DB) --activity $(POWER_RESULTS)/workload.saif \
	  $(POWER_WIRES) --limits tests/cases/current_density_strict.lef --out $(POWER_RESULTS)/cases/strict \
	  > $(POWER_RESULTS)/cases/strict.log 2>&1; then \
	  echo "current_density passed tests/cases/current_density_strict.lef"; exit 1; fi
	@grep "^Current density: FAIL (worst" $(POWER_RESULTS)/cases/strict.log || \
	  { echo "current_density failed tests/cases/current_density_strict.lef for another reason"; exit 1; }
	@echo "current_density rejected tests/cases/current_density_strict.lef as expected"
	@if $(POWER_ENV) SDC_FILE=$(PERIOD_CASE_SDC) python3 scripts/power_ratio.py report --netlist $(POWER_NETLIST) \
	  --database $(POWER_DB) $(POWER_WIRES) --record $(POWER_RESULTS)/activity.json --out $(POWER_RESULTS)/cases/period \
	  > $(POWER_RESULTS)/cases/period.log 2>&1; then \
	  echo "power_ratio passed activity against $(PERIOD_CASE_SDC)"; exit 1; fi
	@grep "^Power ratio: FAIL (the idle activity was simulated at a clk period of" $(POWER_RESULTS)/cases/period.log || \
	  { echo "power_ratio failed the activity against $(PERIOD_CASE_SDC) for another reason"; exit 1; }
	@echo "power_ratio rejected activity against the constraints of another period as expected"

# Hogfish-SHP 64
# The derivative's sources are the 1.1 RTL and bench, patched as the ECO's
# copy is, then by the derivative's own patches, with its top beside them.
# Every stage from synthesis on runs with BLOCK=hogfish64.
.PHONY: hogfish64-sources hogfish64-signoff
HOGFISH64_STEPS := signoff-run fill-timing signoff-dft start-up-netlist power-ratio current-density check-layout-floorplan check-spares check-views check-survivor6

ifeq ($(BLOCK),hogfish64)
hogfish64-sources: $(SOURCES_DONE)

$(SOURCES_DONE):
	rm -rf $(DERIVATIVE)/src && mkdir -p $(DERIVATIVE)/src
	cp -r rtl tb $(DERIVATIVE)/src/
	for patch in $(DERIVATIVE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(DERIVATIVE)/src < $$patch || exit 1; \
	done
	cp hogfish64/rtl/*.sv $(DERIVATIVE)/src/rtl/
	touch $@

$(SYNTH_DONE): | $(SOURCES_DONE)

# The final stage writes no chain table, so the floorplan check of the
# layout reads the chains back from its netlist here
$(LAYOUT_CHAINS): $(FINAL_DONE)
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py $(LAYOUT)/final.v -o $@ > $(basename $@).log 2>&1 || \
	  { grep -E 'ERROR|FAIL' $(basename $@).log | head -20; exit 1; }
	grep -E '^Scan chains: (lengths|flops left|PASS)' $(basename $@).log

check-layout-floorplan: $(LAYOUT_CHAINS)

# The layout's spare cells against their plan: every spare of its cell, its
# inputs on a tie cell of its own, its outputs open, and every logic cell
# within reach of a cluster as built
.PHONY: check-spares test-spare-stage
check-spares: $(LAYOUT_DONE)
	python3 scripts/spare_check.py $(LAYOUT)/final.def --plan $(SPARE_PLAN) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# The spare stage must add the plan under other names to the placed layout and
# stop on a centre off the rows, a module that is not there and a reach missed
test-spare-stage: $(PLACE_DONE)
	PNR_RUN="$(PNR_RUN)" bash tests/spare_stage_cases.sh $(BUILD)/place/placed.odb $(DERIVATIVE)/spare_stage_cases

# The derivative's layout, fill and views from a clean checkout, its whole
# sign-off and its own checks; every step runs even when an earlier one fails,
# and the last line counts them
hogfish64-signoff: final fill views
	@passed=0; failed=0; \
	for step in $(HOGFISH64_STEPS); do \
	  echo "Signoff: $$step"; \
	  if $(MAKE) --no-print-directory BLOCK=hogfish64 $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "Signoff: $$step FAILED"; fi; \
	done; \
	echo "Signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
else
hogfish64-sources hogfish64-signoff:
	$(MAKE) --no-print-directory BLOCK=hogfish64 $@
endif

# The spare check must pass a small layout and refuse each of its bad copies
.PHONY: test-spare-check
test-spare-check:
	bash tests/spare_cases.sh build/spare_cases $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# The derivative's bench on the 1.1 RTL of hogfish, with its defines at the
# 1.x values: the configuration run must find VERSION and IDCODE of 44 groups
# and part number 4853. IDENTITY_DEFINES gives other expectations.
IDENTITY := build/identity
IDENTITY_BENCH := build/hogfish64/src/tb
IDENTITY_DEFINES ?=
.PHONY: identity-1x test-identity-1x

identity-1x: eco-sources hogfish64-sources
	rm -rf $(IDENTITY) && mkdir -p $(IDENTITY)
	grep -v '^rtl/hogfish64.sv$$' $(IDENTITY_BENCH)/bench.f | \
	  sed -e 's#^rtl/#$(ECO)/src/rtl/#' -e 's#^tb/#$(IDENTITY_BENCH)/#' > $(IDENTITY)/bench.f
	printf '%s\n' "$(IDENTITY_DEFINES)" >> $(IDENTITY)/bench.f
	$(SIM_RUN) $(IDENTITY)/ring_config.log hogfish_tb $(IDENTITY)/bench.f +test=ring_config +period_ns=8.333 > /dev/null
	@grep -E '^(ERROR|BENCH)|identity of' $(IDENTITY)/ring_config.log
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(IDENTITY)/ring_config.log)" = "BENCH PASS" || \
	  { echo "Identity: FAIL (hogfish, see $(IDENTITY)/ring_config.log)"; exit 1; }
	@echo "Identity: PASS (hogfish at 44 groups)"

# The check must fail when it expects hogfish64's VERSION and IDCODE of hogfish
test-identity-1x:
	@mkdir -p build
	@if $(MAKE) --no-print-directory identity-1x IDENTITY=build/identity_cases \
	  IDENTITY_DEFINES="+define+HOGFISH_VERSION=32'h4853_4001 +define+HOGFISH_IDCODE=32'h1484_0001" \
	  > build/identity_cases.log 2>&1; then \
	  echo "identity-1x passed hogfish64's VERSION and IDCODE on hogfish"; exit 1; fi
	@grep "VERSION read 48530001, which gives 44 groups, expected 48534001" build/identity_cases.log && \
	  grep "IDCODE read 14853001, part number 4853, expected 14840001" build/identity_cases.log || \
	  { echo "identity-1x failed hogfish64's VERSION and IDCODE for another reason"; exit 1; }
	@echo "identity-1x rejected hogfish64's VERSION and IDCODE on hogfish as expected"

# Abstract of the filled layout alone, written as the hand-off views write it
ABSTRACT ?= build/abstract/$(BLOCK)
ABSTRACT_1X := build/abstract/hogfish

.PHONY: abstract check-abstract test-check-abstract
abstract: $(FILL_DONE)
	rm -rf $(ABSTRACT) && mkdir -p $(ABSTRACT)
	VIEW=lef RESULTS_DIR=$(ABSTRACT) DB_IN=$(FILL)/final.odb GDS_IN=$(FILL)/final.gds \
	  $(PNR_RUN) flow/views.tcl > $(ABSTRACT)/lef.log 2>&1 || { tail -20 $(ABSTRACT)/lef.log; exit 1; }
	grep -hE '^(Views|Abstract):' $(ABSTRACT)/lef.log

# The grade's abstract must be release 1.x's: the outline, and every pin and
# supply tap with its direction, use, layer, shape and place. The obstructions
# are left out, because the blockage inside differs between the layouts. The
# 1.x abstract is written from the same checkout with the grade's exported
# settings cleared, because the 1.x stages would otherwise take other keys and
# be built again.
GRADE_EXPORTS := SPARE_PLAN FILL_CLOCK_WIDE REPAIR_SLEW_NS PROBES_DESIGN START_UP_TIMEOUT CLOCK_PERIOD_NS ROUTE_SETUP_MARGIN PIN_TABLE

.PHONY: abstract-1x
abstract-1x:
	env $(foreach name,$(GRADE_EXPORTS),-u $(name)) $(MAKE) --no-print-directory BLOCK=hogfish final
	env $(foreach name,$(GRADE_EXPORTS),-u $(name)) $(MAKE) --no-print-directory BLOCK=hogfish ABSTRACT=$(ABSTRACT_1X) abstract

ifneq ($(BLOCK),hogfish)
check-abstract: abstract-1x
	$(MAKE) --no-print-directory abstract
	python3 scripts/compare_abstract.py $(ABSTRACT_1X)/$(DESIGN_NAME).lef $(ABSTRACT)/$(DESIGN_NAME).lef --names 1.x $(BLOCK)

# The comparison must pass the good pair of the written cases and refuse each
# bad case, and refuse the grade's abstract with eligible_queue[4] moved one
# track along the east edge
test-check-abstract:
	ABSTRACT_MOVED_PIN='eligible_queue[4]' bash tests/abstract_cases.sh $(ABSTRACT)/$(DESIGN_NAME).lef $(ABSTRACT)/cases
else
check-abstract test-check-abstract:
	$(MAKE) --no-print-directory BLOCK=hogfish133 $@
endif

# Hogfish-SHP 133
# The speed grade's sources are the 1.1 RTL and bench, patched as the ECO's
# copy is, then by the grade's own patch of the RTL. Every stage from synthesis
# on runs with BLOCK=hogfish133.
.PHONY: hogfish133-sources hogfish133-signoff
HOGFISH133_STEPS := signoff-run fill-timing signoff-dft start-up-netlist power-ratio current-density check-layout-floorplan check-spares check-views check-abstract

ifeq ($(BLOCK),hogfish133)
hogfish133-sources: $(SOURCES_DONE)

$(SOURCES_DONE):
	rm -rf $(GRADE)/src && mkdir -p $(GRADE)/src
	cp -r rtl tb $(GRADE)/src/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE)/src < $$patch || exit 1; \
	done
	touch $@

$(SYNTH_DONE): | $(SOURCES_DONE)

$(LAYOUT_CHAINS): $(FINAL_DONE)
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py $(LAYOUT)/final.v -o $@ > $(basename $@).log 2>&1 || \
	  { grep -E 'ERROR|FAIL' $(basename $@).log | head -20; exit 1; }
	grep -E '^Scan chains: (lengths|flops left|PASS)' $(basename $@).log

check-layout-floorplan: $(LAYOUT_CHAINS)

check-spares: $(LAYOUT_DONE)
	python3 scripts/spare_check.py $(LAYOUT)/final.def --plan $(SPARE_PLAN) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# The grade's layout, fill and views from a clean checkout, its whole sign-off
# and its own checks; every step runs even when an earlier one fails, and the
# last line counts them
# Release 1.x's abstract, which check-abstract compares with the grade's, is
# built beside the grade's layout when make runs with -j2
hogfish133-signoff: final fill views abstract-1x
	@passed=0; failed=0; \
	for step in $(HOGFISH133_STEPS); do \
	  echo "Signoff: $$step"; \
	  if $(MAKE) --no-print-directory BLOCK=hogfish133 $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "Signoff: $$step FAILED"; fi; \
	done; \
	echo "Signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
else
hogfish133-sources hogfish133-signoff:
	$(MAKE) --no-print-directory BLOCK=hogfish133 $@
endif

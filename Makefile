# Hogfish build

include tools/tools.mk

DESIGN_NAME := hogfish
BUILD ?= build/phys
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
          RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
          RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILE := constraints/hogfish_func.sdc
SDC_FILES := $(SDC_FILE) constraints/hogfish_common.sdc
SYNTH_PARAMETERS ?=

# Floorplan settings
CORE_UTILIZATION := 0.52
CORE_MIN_WIDTH := 1860
CORE_MAX_ASPECT := 1.3
CORE_MARGIN := 11.34 11.34 10.08 10.08
LOWER_BAND_SHARE := 0.5
SCAN_CLOCKS := clk ring_clk

# Placement settings
PLACE_DENSITY := 0.60
SCAN_CHAINS := 8

export DESIGN_NAME PDK_ROOT FLOW_HOME MACROS SDC_FILE THREADS
export CORE_UTILIZATION CORE_MIN_WIDTH CORE_MAX_ASPECT CORE_MARGIN LOWER_BAND_SHARE SCAN_CLOCKS
export PLACE_DENSITY SCAN_CHAINS
export NUM_CORES := $(THREADS)

# Each stage is keyed by a hash of its inputs' content and of the stage before,
# so a stage is redone only when what it reads has changed
hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
SYNTH_KEY := $(shell echo '$(call hash,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk) $(MACROS) $(SYNTH_PARAMETERS)' | sha256sum | cut -c1-16)
FLOORPLAN_KEY := $(shell echo '$(SYNTH_KEY) $(call hash,flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/power.tcl) $(CORE_UTILIZATION) $(CORE_MIN_WIDTH) $(CORE_MAX_ASPECT) $(CORE_MARGIN) $(LOWER_BAND_SHARE) $(SCAN_CLOCKS)' | sha256sum | cut -c1-16)
PLACE_KEY := $(shell echo '$(FLOORPLAN_KEY) $(call hash,flow/place.tcl flow/scan_stitch.tcl $(PLACE_REPORTS)) $(PLACE_DENSITY) $(SCAN_CHAINS)' | sha256sum | cut -c1-16)
CTS_KEY := $(shell echo '$(PLACE_KEY) $(call hash,flow/clock.tcl) $(CTS_ARGS)' | sha256sum | cut -c1-16)

SYNTH_DONE := $(BUILD)/synth/done.$(SYNTH_KEY)
FLOORPLAN_DONE := $(BUILD)/floorplan/done.$(FLOORPLAN_KEY)
PLACE_DONE := $(BUILD)/place/done.$(PLACE_KEY)
CTS_DONE := $(BUILD)/cts/done.$(CTS_KEY)

.PHONY: synth floorplan place cts eco check-floorplan test-check-floorplan equiv early pictures ci clean-phys

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
place: $(PLACE_DONE)
cts: $(CTS_DONE)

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
	grep -E '^(Floorplan|Scan|Power):' $(BUILD)/floorplan/floorplan.log
	touch $@

$(PLACE_DONE): | $(FLOORPLAN_DONE)
	rm -rf $(BUILD)/place && mkdir -p $(BUILD)/place
	RESULTS_DIR=$(BUILD)/place DB_IN=$(BUILD)/floorplan/floorplan.odb \
	  $(PNR_RUN) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -30 $(BUILD)/place/place.log; exit 1; }
	grep -E '^(Scan|Place):' $(BUILD)/place/place.log
	touch $@

$(CTS_DONE): | $(PLACE_DONE)
	rm -rf $(BUILD)/cts && mkdir -p $(BUILD)/cts
	RESULTS_DIR=$(BUILD)/cts DB_IN=$(BUILD)/place/placed.odb \
	  $(PNR_RUN) flow/clock.tcl > $(BUILD)/cts/cts.log 2>&1 || { tail -30 $(BUILD)/cts/cts.log; exit 1; }
	grep -E '^Clock:' $(BUILD)/cts/cts.log
	touch $@

# Apply a list of edits to the placed design, with every other cell locked
eco: $(PLACE_DONE)
	@test -n "$(ECO_FILE)" || { echo "give the edits as ECO_FILE=file"; exit 1; }
	rm -rf $(BUILD)/eco && mkdir -p $(BUILD)/eco
	RESULTS_DIR=$(BUILD)/eco DB_IN=$(BUILD)/place/placed.odb ECO_FILE=$(ECO_FILE) \
	  $(PNR_RUN) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || { tail -30 $(BUILD)/eco/eco.log; exit 1; }
	grep -E '^ECO:' $(BUILD)/eco/eco.log

check-floorplan: $(PLACE_DONE)
	python3 scripts/check_floorplan.py $(BUILD)/place/placed.def

# Draw the floorplan and the placement
pictures: $(PLACE_DONE)
	for stage in floorplan place; do \
	  DEF_FILE=$(BUILD)/$$stage/$$( [ $$stage = place ] && echo placed || echo floorplan ).def IMAGE_FILE=$(BUILD)/$$stage/$$stage.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD)/$$stage/picture.log 2>&1 || exit 1; \
	  echo "Picture: $(BUILD)/$$stage/$$stage.png"; \
	done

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

# Checks of every landing: sources and bench, then the flow through placement
ci:
	signoff run signoff/hogfish.toml --only lock,design,bench
	$(MAKE) place
	$(MAKE) check-floorplan test-check-floorplan
	$(MAKE) equiv
	$(MAKE) early

clean-phys:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/eco

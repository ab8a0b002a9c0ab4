# Sample queue build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

NUM_CORES ?= 8

include flow/config.mk

DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

include tools/tools.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(BARRED_CELLS)" \
  $(FLOW_TOOLS) $(FLOW_ARGS)
FLOORPLAN_SCRIPTS = flow/config.mk flow/dont_use.tcl flow/scan_swap.tcl \
  $(wildcard flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl)

.PHONY: synth floorplan place equivalence ci clean

synth: $(SYNTH_NETLIST_FILES)

# The flow reads its constraints through a one-line file, because it copies that
# file into its results folder, where the relative sources would not resolve.
$(SDC_FILE): $(wildcard constraints/*.sdc)
	mkdir -p $(dir $@)
	echo "source $(FLOW_SDC)" > $@

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST_FILES) $(SDC_FILE)
	$(FLOW) do-yosys do-1_synth

# Functional timing by clock at the slow corner
SUMMARY = $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/timing_summary.tcl \
  SUMMARY_SDC=$(PROJECT_DIR)/constraints/func.sdc

floorplan: $(BUILD_DIR)/timing_floorplan.txt

$(BUILD_DIR)/timing_floorplan.txt: $(RESULTS)/2_floorplan.odb flow/timing_summary.tcl
	$(SUMMARY) RUN_LOG_NAME_STEM=2_timing SUMMARY_DATABASE=2_floorplan.odb TIMING_SUMMARY=$@

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(FLOW) do-floorplan

place: $(BUILD_DIR)/place_check.txt $(BUILD_DIR)/timing_place.txt

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Check the placed design in each mode before anything builds on it. Shift mode skips
# the timing setup check, because the timer stops the clock at gates held open.
CHECK = $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_place.tcl \
  CHECK_DATABASE=3_3_place_gp.odb PLACE_CHECK_REPORT=$@.partial

$(BUILD_DIR)/place_check.txt: $(RESULTS)/3_3_place_gp.odb flow/check_place.tcl
	rm -f $@ $@.partial
	$(CHECK) RUN_LOG_NAME_STEM=3_6_check_flow CHECK_SDC=$(FLOW_SDC) CHECK_TIMING_SETUP=1
	$(CHECK) RUN_LOG_NAME_STEM=3_6_check_func CHECK_SDC=$(PROJECT_DIR)/constraints/func.sdc CHECK_TIMING_SETUP=1
	$(CHECK) RUN_LOG_NAME_STEM=3_6_check_shift CHECK_SDC=$(PROJECT_DIR)/constraints/shift.sdc CHECK_TIMING_SETUP=0
	mv $@.partial $@

$(BUILD_DIR)/timing_place.txt: $(BUILD_DIR)/place_check.txt flow/timing_summary.tcl
	$(SUMMARY) RUN_LOG_NAME_STEM=3_timing SUMMARY_DATABASE=3_3_place_gp.odb TIMING_SUMMARY=$@

# Prove the synthesized and the placed netlist equal to the RTL
equivalence: $(SYNTH_EQUIVALENCE) $(PLACE_EQUIVALENCE)

# Continuous integration: the flow through global placement with its checks, and the proofs
ci: place equivalence

clean:
	rm -rf $(BUILD_DIR)

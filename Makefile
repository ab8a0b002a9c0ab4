# Sample queue build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

NUM_CORES ?= 8

include flow/config.mk

DESIGN_JSON ?= design.json
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

include tools/tools.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(BARRED_CELLS)" \
  $(FLOW_TOOLS) $(FLOW_ARGS)
FLOORPLAN_SCRIPTS = flow/config.mk flow/dont_use.tcl flow/scan_swap.tcl \
  $(wildcard flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/spares.tcl flow/pdn.tcl)

.PHONY: synth floorplan place cts route final views sensor-views power-sources signoff equivalence ci clean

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

# Stage inputs by content

# Each stage keeps a stamp of its scripts and settings that is rewritten only when
# their content changes, so that a stage is redone on a real change and not on a touch.
STAMPS = $(BUILD_DIR)/stamps
stage_stamp = $(shell mkdir -p $(STAMPS) && \
  { cat $(2) | sha256sum; printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } > $(STAMPS)/$(1).new && \
  { cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1) && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1); } && \
  echo $(STAMPS)/$(1))

REPORT_SCRIPTS = flow/parasitics.tcl flow/stage_report.tcl
RESIZE_STAMP := $(call stage_stamp,resize,flow/parasitics.tcl,CELL_PAD_IN_SITES_DETAIL_PLACEMENT BARRED_CELLS)
CTS_STAMP := $(call stage_stamp,cts,flow/cts.tcl flow/cts_repair.tcl flow/scan_restitch.tcl flow/parasitics.tcl $(wildcard constraints/*.sdc), \
  CTS_BUF_LIST REGISTER_FILE_MASTERS REGISTER_FILE_GATE REGISTER_FILE_CLOCK_LEAD HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN)
GRT_STAMP := $(call stage_stamp,grt,flow/route.tcl flow/parasitics.tcl, \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SKIP_INCREMENTAL_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT HOLD_SLACK_MARGIN)
ROUTE_STAMP := $(call stage_stamp,route,flow/route_eco.tcl,MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_END_ITERATION ROUTE_ECO_HOLD_MARGIN)
FINAL_STAMP := $(call stage_stamp,final,flow/parasitics.tcl,USE_FILL GDS_ALLOW_EMPTY)

# Report a saved stage: timing by clock at both corners, clock trees, cells and area
STAGE_REPORT = $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stage_report.tcl \
  REPORT_SDC=$(PROJECT_DIR)/constraints/func.sdc

# Resizing and detailed placement

$(RESULTS)/3_place.odb: $(BUILD_DIR)/place_check.txt $(RESULTS)/3_3_place_gp.odb $(RESIZE_STAMP)
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock trees, with hold repair at both corners

cts: $(BUILD_DIR)/reports/4_cts.txt

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_STAMP)
	$(FLOW) do-4_1_cts do-4_cts

$(BUILD_DIR)/reports/4_cts.txt: $(RESULTS)/4_cts.odb $(REPORT_SCRIPTS)
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=4_report REPORT_DATABASE=4_cts.odb STAGE_REPORT_FILE=$@

# Global and detailed route, antenna repair and filler cells

route: $(BUILD_DIR)/reports/5_grt.txt $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(GRT_STAMP)
	$(FLOW) do-5_1_grt

$(BUILD_DIR)/reports/5_grt.txt: $(RESULTS)/5_1_grt.odb $(REPORT_SCRIPTS)
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=5_report REPORT_DATABASE=5_1_grt.odb STAGE_REPORT_FILE=$@

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(ROUTE_STAMP)
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "route: $$(grep -c 'violation type' $(BUILD_DIR)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/5_route_drc.rpt) router violations left"

# Final database, DEF, netlist, parasitics and GDS

final: $(BUILD_DIR)/reports/6_final.txt $(RESULTS)/6_final.gds

# Last violations: setup and hold repair on the routed layout with extracted wires,
# in rounds that place, route and time the new cells again. It adds nothing to a
# layout without violations.
REPAIR_STAMP := $(call stage_stamp,repair,flow/routed_repair.tcl flow/parasitics.tcl $(wildcard constraints/*.sdc), \
  ROUTE_ECO_HOLD_MARGIN)

$(RESULTS)/5_4_repair.odb: $(RESULTS)/5_route.odb $(REPAIR_STAMP)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/routed_repair.tcl RUN_LOG_NAME_STEM=5_4_repair \
	  ROUTED_REPAIR_INPUT=5_route.odb ROUTED_REPAIR_OUTPUT=5_4_repair.odb

# Fill the repaired layout again, in place of the flow's own fill step
$(RESULTS)/6_final.def: $(RESULTS)/5_4_repair.odb flow/routed_fill.tcl $(FINAL_STAMP)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/routed_fill.tcl RUN_LOG_NAME_STEM=6_1_fill \
	  ROUTED_FILL_INPUT=5_4_repair.odb ROUTED_FILL_OUTPUT=6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(FLOW) do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds

$(BUILD_DIR)/reports/6_final.txt: $(RESULTS)/6_final.def $(REPORT_SCRIPTS)
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=6_timing REPORT_DATABASE=6_final.odb \
	  REPORT_SPEF=$(RESULTS)/6_final.spef STAGE_REPORT_FILE=$@

# Layout pictures, drawn from the DEF: the routed block, and its spare cells
PICTURE = $(BUILD_DIR)/reports/6_final.png
SPARE_PICTURE = $(BUILD_DIR)/reports/6_final_spares.png

$(PICTURE): $(RESULTS)/6_final.def flow/final.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/final.tcl \
	  RUN_LOG_NAME_STEM=6_picture PICTURE_FILE=$@ SPARE_PICTURE_FILE=$(SPARE_PICTURE) \
	  OPENROAD_EXE=$(shell command -v openroad)

final: $(PICTURE)

# Hand-off views, from the sign-off's own parasitics and reference registers, so
# that they time the block as it was signed off. Each corner is written in a
# session of its own, from constraints without set_driving_cell, because a timing
# model counts the clock port's driving cell into every arc and a session with both
# corners gives the fast view slow times. ASAP7 has one set of RC rules, so the two
# SPEF files hold the same wires.
VIEWS = $(BUILD_DIR)/views
VIEW_SDC_DIR = $(VIEWS)/constraints
SIGNOFF_OUT = $(BUILD_DIR)/signoff
SIGNOFF_SLOW_SPEF = $(SIGNOFF_OUT)/parasitics/SS.spef
SIGNOFF_FAST_SPEF = $(SIGNOFF_OUT)/parasitics/FF.spef
SIGNOFF_SLOW_TIMING = $(SIGNOFF_OUT)/timing/func/SS/sta.tsv
SIGNOFF_FAST_TIMING = $(SIGNOFF_OUT)/timing/func/FF/sta.tsv
VIEW_RUN = $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl VIEWS_DIR=$(VIEWS) VIEW_SDC_DIR=$(VIEW_SDC_DIR) \
  VIEW_DRIVER_SDC=$(PROJECT_DIR)/constraints/common.sdc VIEW_DATABASE=$(RESULTS)/6_final.odb

views: $(VIEWS)/contents.txt sensor-views

$(SIGNOFF_SLOW_SPEF) $(SIGNOFF_FAST_SPEF) $(SIGNOFF_SLOW_TIMING) $(SIGNOFF_FAST_TIMING):
	@echo "views: $@ is missing, so run the sign-off (at least its slack group) on the final DEF first"
	@exit 1

$(VIEWS)/contents.txt: $(addprefix $(RESULTS)/6_final.,odb def gds v) $(SIGNOFF_SLOW_SPEF) $(SIGNOFF_FAST_SPEF) \
  $(SIGNOFF_SLOW_TIMING) $(SIGNOFF_FAST_TIMING) flow/views.tcl $(wildcard constraints/*.sdc)
	rm -rf $(VIEWS)
	mkdir -p $(VIEW_SDC_DIR)
	for sdc in constraints/*.sdc; do grep -v '^ *set_driving_cell' $$sdc > $(VIEW_SDC_DIR)/$$(basename $$sdc); done
	$(VIEW_RUN) CORNERS=slow VIEW_MODE=func VIEW_SPEF=$(SIGNOFF_SLOW_SPEF) \
	  VIEW_REFERENCES=$(SIGNOFF_SLOW_TIMING) RUN_LOG_NAME_STEM=7_views_slow
	$(VIEW_RUN) CORNERS=fast VIEW_MODE=func VIEW_SPEF=$(SIGNOFF_FAST_SPEF) \
	  VIEW_REFERENCES=$(SIGNOFF_FAST_TIMING) RUN_LOG_NAME_STEM=7_views_fast
	$(VIEW_RUN) CORNERS=slow VIEW_MODE=shift VIEW_SPEF=$(SIGNOFF_SLOW_SPEF) RUN_LOG_NAME_STEM=7_views_shift
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.def $(VIEWS)/$(DESIGN_NAME).def
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN_NAME).v
	mkdir -p $(VIEWS)/sensor
	cp macros/thermal_droop_sensor.lef macros/thermal_droop_sensor_*.lib macros/sensor_stimulus_pkg.sv \
	  macros/thermal_droop_sensor.v $(VIEWS)/sensor
	cd $(VIEWS) && ls -l $(DESIGN_NAME)* sensor > contents.txt

# The sensor's LEF and Liberty views as their generator writes them now. Sign-off
# compares them with the committed views in macros/, so regenerate and commit those
# after a change of the script.
SENSOR_VIEWS = $(BUILD_DIR)/sensor_views

sensor-views:
	python3 scripts/sensor_views.py --out $(SENSOR_VIEWS)

# Read the views as chip integration does: the abstract against the floorplan, and the
# Liberty views in a top that holds the block alone, against the flat layout at each
# corner, both on the sign-off's parasitics, and both held to the sign-off's own
# timing. One session a corner and side.
VIEW_CHECK_DIR = $(BUILD_DIR)/view_check
VIEW_TIMING = $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/view_timing.tcl VIEWS_DIR=$(VIEWS) \
  VIEW_TIMING_SDC=$(PROJECT_DIR)/constraints/func.sdc OPENROAD_EXE=$(shell command -v openroad)

# Compile the sensor folder of the views alone, with Verilator, under a top that
# holds one sensor, as chip integration's first simulation does
SENSOR_VIEW_DIR ?= $(VIEWS)/sensor
SENSOR_VIEW_WORK ?= $(VIEW_CHECK_DIR)/sensor_view

.PHONY: check-sensor-view

check-sensor-view: scripts/check_sensor_view.py
	python3 scripts/check_sensor_view.py $(SENSOR_VIEW_DIR) --work $(SENSOR_VIEW_WORK)

check-views: $(VIEWS)/contents.txt scripts/check_lef.py scripts/view_timing.tcl scripts/compare_views.py \
  scripts/signoff_views.py
	python3 scripts/check_lef.py --lef $(VIEWS)/$(DESIGN_NAME).lef --def $(VIEWS)/$(DESIGN_NAME).def
	rm -rf $(VIEW_CHECK_DIR)
	$(MAKE) --no-print-directory check-sensor-view SENSOR_VIEW_DIR=$(VIEWS)/sensor
	for corner in slow fast; do \
	  for side in flat top; do \
	    $(VIEW_TIMING) CORNERS=$$corner VIEW_TIMING_SIDE=$$side RUN_LOG_NAME_STEM=8_views_$${side}_$$corner \
	      VIEW_TIMING_FILE=$(VIEW_CHECK_DIR)/$${side}_$$corner.tsv || exit 1; \
	  done; \
	done
	python3 scripts/signoff_views.py --views $(VIEWS) --timing $(VIEW_CHECK_DIR) --signoff $(SIGNOFF_OUT) \
	  --table $(VIEW_CHECK_DIR)/comparison.rst

# Bump feed points for the sign-off IR analysis. The block's place under the
# engine's 50 um bump array is not known, so each rail is fed at the array offset
# (x and y in um from the centred array) that gives it the largest drop, and the
# sensor's pins at the offsets that give them theirs. Run it again after the
# outline or the top grid changes, and commit both files.
VDD_BUMP_OFFSET_X ?= 17.2
VDD_BUMP_OFFSET_Y ?= 46
VSS_BUMP_OFFSET_X ?= 41.7
VSS_BUMP_OFFSET_Y ?= 21
SENSOR_VDD_BUMP_OFFSET_X ?= 14.5
SENSOR_VDD_BUMP_OFFSET_Y ?= 4
SENSOR_VSS_BUMP_OFFSET_X ?= 9
SENSOR_VSS_BUMP_OFFSET_Y ?= 29
BUMPS = BUMP_DESIGN=$(RESULTS)/6_final.odb $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/bump_sources.tcl

power-sources: $(RESULTS)/6_final.odb scripts/bump_sources.tcl
	$(BUMPS) RUN_LOG_NAME_STEM=7_bumps BUMP_OUTPUT=$(BUILD_DIR)/bumps \
	  BUMP_NOTE="the one that gives the rail its largest drop" \
	  BUMP_OFFSET_X_VDD=$(VDD_BUMP_OFFSET_X) BUMP_OFFSET_Y_VDD=$(VDD_BUMP_OFFSET_Y) \
	  BUMP_OFFSET_X_VSS=$(VSS_BUMP_OFFSET_X) BUMP_OFFSET_Y_VSS=$(VSS_BUMP_OFFSET_Y)
	$(BUMPS) RUN_LOG_NAME_STEM=7_bumps_sensor BUMP_OUTPUT=$(BUILD_DIR)/bumps_sensor \
	  BUMP_NOTE="the one that gives the sensor's pins on the rail their largest drop" \
	  BUMP_OFFSET_X_VDD=$(SENSOR_VDD_BUMP_OFFSET_X) BUMP_OFFSET_Y_VDD=$(SENSOR_VDD_BUMP_OFFSET_Y) \
	  BUMP_OFFSET_X_VSS=$(SENSOR_VSS_BUMP_OFFSET_X) BUMP_OFFSET_Y_VSS=$(SENSOR_VSS_BUMP_OFFSET_Y)
	cp $(BUILD_DIR)/bumps/power_sources.toml signoff/power_sources.toml
	cp $(BUILD_DIR)/bumps_sensor/power_sources.toml signoff/sensor_sources.toml

# Sign-off: release 2.1's flow and sign-off, and release 2.3's flow and sign-off,
# side by side. Each runs the sign-off command, writes the hand-off views from its
# parasitics and runs the project's own checks. Every check runs, and any failure
# fails the target.
SIGNOFF_CHECKS = views check-scan check-vt check-spares check-reset-x check-random-start check-floorplan \
  check-pins check-sensor-drop check-views clock-report
RELEASE_CHECKS ?=

# Extra sign-off options, such as --record after a change that moves the main
# figures (then commit runs/signoff.csv)
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 7
SIGNOFF_CONFIG ?= signoff/sample_queue.toml
RELEASE ?= 2.1

# Make exports the settings given on its command line, such as BUILD_DIR, to the
# commands of its recipes. The sign-off's faults run make in copies of the
# project, where an inherited BUILD_DIR would send a fault's synthesis into the
# real build folder, so the sign-off runs without them.
SIGNOFF_ENV = env -u BUILD_DIR -u DESIGN_JSON -u CHECK_DESIGN_JSON -u SIGNOFF_CONFIG -u CHECKS_DIR \
  -u RELEASE -u RELEASE_CHECKS

.PHONY: signoff-release signoff-2.1 signoff-2.3 final-2.3

signoff:
	mkdir -p $(BUILD_DIR)
	failed=""; \
	$(MAKE) --no-print-directory final > $(BUILD_DIR)/final_2_1.log 2>&1 & final_2_1=$$!; \
	$(MAKE) --no-print-directory final-2.3 || failed="2.3"; \
	wait $$final_2_1 || failed="$$failed 2.1"; \
	if [ -n "$$failed" ]; then tail -n 20 $(BUILD_DIR)/final_2_1.log; echo "signoff: flow failed: $$failed"; exit 1; fi; \
	echo "signoff: 2.1 in the background, log $(BUILD_DIR)/signoff_2_1.log"; \
	$(MAKE) --no-print-directory signoff-2.1 > $(BUILD_DIR)/signoff_2_1.log 2>&1 & release_2_1=$$!; \
	$(MAKE) --no-print-directory signoff-2.3 || failed="2.3"; \
	wait $$release_2_1 || failed="$$failed 2.1"; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|signoff:)' $(BUILD_DIR)/signoff_2_1.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: 2.1 and 2.3 passed"

# One release in the build folder that the settings name: flow, the sensor views
# that the sign-off compares with the committed ones, sign-off, views and own checks
signoff-release: final sensor-views
	failed=""; \
	$(MAKE) --no-print-directory sensor-ir > $(BUILD_DIR)/sensor_ir.log 2>&1 & sensor_ir=$$!; \
	$(SIGNOFF_ENV) signoff run $(SIGNOFF_CONFIG) -D build=$(patsubst $(PROJECT_DIR)/%,%,$(BUILD_DIR)) \
	  --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="sign-off"; \
	wait $$sensor_ir || failed="$$failed sensor-ir"; \
	tail -n 4 $(BUILD_DIR)/sensor_ir.log; \
	for check in $(SIGNOFF_CHECKS) $(RELEASE_CHECKS); do \
	  echo "signoff: $(RELEASE): make $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: $(RELEASE) failed:$$failed"; exit 1; fi; \
	echo "signoff: $(RELEASE) passed"

signoff-2.1:
	$(MAKE) --no-print-directory signoff-release

# Release 2.3: the fixed copy (make eco-fixed) laid out anew in a build folder of its
# own, with 2.1's floorplan, pins and outline, and signed off with its own
# configuration, whose frozen check reads 2.1's final DEF, so 2.1 is built first. Its own checks add the bench at the seeds that failed on 2.1's
# RTL, the late-throttle fault and the slack between the core and AXI domains.
RELEASE_2_3_BUILD = $(PROJECT_DIR)/build/flow_2_3
RELEASE_2_3_SETTINGS = RELEASE=2.3 BUILD_DIR=$(RELEASE_2_3_BUILD) DESIGN_JSON=$(ECO_FIXED)/design.json \
  CHECK_DESIGN_JSON=$(ECO_FIXED)/design.json SIGNOFF_CONFIG=signoff/sample_queue_2_3.toml \
  CHECKS_DIR=$(PROJECT_DIR)/build/checks_2_3 RELEASE_CHECKS="bench-seeds check-throttle-late cross-domain-slack"

final-2.3:
	$(MAKE) --no-print-directory eco-fixed
	$(MAKE) --no-print-directory final $(RELEASE_2_3_SETTINGS)

signoff-2.3:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco-fixed
	$(MAKE) --no-print-directory signoff-release $(RELEASE_2_3_SETTINGS)

# Fresh synthesis and an unplaced DEF of its netlist. Sign-off's crossing faults
# run this in their own copy of the build, with NETLIST_DEF naming the final DEF
# there, because a crossing needs no layout. Never point it at the real final DEF.
.PHONY: netlist-def

netlist-def:
	@test -n "$(NETLIST_DEF)" || { echo "netlist-def: set NETLIST_DEF to the DEF to write"; exit 1; }
	$(MAKE) --no-print-directory -B $(SYNTH_NETLIST_FILES)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/netlist_def.tcl RUN_LOG_NAME_STEM=1_netlist_def \
	  NETLIST_DEF=$(abspath $(NETLIST_DEF))

# Prove the synthesized and the placed netlist equal to the RTL
equivalence: $(SYNTH_EQUIVALENCE) $(PLACE_EQUIVALENCE)

# Project checks

CHECKS_DIR = $(PROJECT_DIR)/build/checks
FINAL_NETLIST = $(RESULTS)/6_final.v
# The outline frozen at RTL freeze (die width and height, core width and height in
# um), from the specification's Floorplan section
FROZEN_OUTLINE = 209.682 133.920 201.582 125.820
FLOORPLAN_CHECK = $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
  CHECK_CONFIG=$(PROJECT_DIR)/flow/config.mk CHECK_SCAN=1 CHECK_OUTLINE="$(FROZEN_OUTLINE)"

.PHONY: check-scan check-vt check-spares check-spares-placed check-reset-x check-random-start check-floorplan check-floorplan-placed \
  clock-report bench-1ghz bench-seeds check-pins check-pins-placed pin-reference check-sensor-drop check-views check-self-test function-checks \
  early picture ci-equivalence mutant-proofs function-checks-2.3

check-scan:
	python3 scripts/scan_shift_tb.py $(FINAL_NETLIST) --synchronizers $(SCAN_SYNCHRONIZERS) --work $(CHECKS_DIR)/scan

check-vt:
	python3 scripts/vt_share.py $(FINAL_NETLIST)

# The spare cells of the final or the placed DEF against the spare plan: count by
# kind, share of the standard-cell area, utilization with and without them, the
# largest distance from a logic cell to each kind, and the spares beside the
# TEMP_LIMIT register and the throttle comparator
check-spares:
	python3 scripts/check_spares.py $(RESULTS)/6_final.def

check-spares-placed: $(BUILD_DIR)/placed.def
	python3 scripts/check_spares.py --placed $<

CHECK_DESIGN_JSON ?= design.json

check-reset-x:
	python3 scripts/reset_x_tb.py --design $(CHECK_DESIGN_JSON) --work $(CHECKS_DIR)/reset_x

# Run the bench on the RTL from random starts, so that every assertion is seen enabled
RANDOM_START_SEEDS ?= 1 2 3

check-random-start:
	python3 scripts/random_start.py --design $(CHECK_DESIGN_JSON) --work $(CHECKS_DIR)/random_start \
	  --seeds $(RANDOM_START_SEEDS) \
	  --jobs $(NUM_CORES)

# The outline is frozen, so later layouts report their utilization rather than judge it
check-floorplan:
	$(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=6_check_floorplan CHECK_DESIGN=$(RESULTS)/6_final.odb \
	  CHECK_JUDGE_UTILIZATION=0

check-floorplan-placed: $(BUILD_DIR)/place_check.txt
	$(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=3_check_floorplan CHECK_DESIGN=$(RESULTS)/3_3_place_gp.odb \
	  CHECK_JUDGE_UTILIZATION=0

# Hold the pins to release 1.1's: name, direction, layer, edge, place and order
PIN_REFERENCE = signoff/sample_queue.pins.tsv
PIN_CHECK = python3 scripts/check_pins.py --reference $(PIN_REFERENCE)

check-pins:
	$(PIN_CHECK) --def $(RESULTS)/6_final.def --table $(CHECKS_DIR)/pins/final.tsv

# Insertion delay and skew of every clock at both corners, in both modes, on the
# final layout with its extracted wires
CLOCK_REPORT_DIR = $(BUILD_DIR)/clock_trees

clock-report: scripts/clock_trees.tcl
	mkdir -p $(CLOCK_REPORT_DIR)
	for mode in func shift; do \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_trees.tcl RUN_LOG_NAME_STEM=7_clock_trees_$$mode \
	    CLOCK_REPORT_DATABASE=6_final.odb CLOCK_REPORT_SPEF=$(RESULTS)/6_final.spef \
	    CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc \
	    CLOCK_REPORT_FILE=$(CLOCK_REPORT_DIR)/$$mode.txt || exit 1; \
	done
	cat $(CLOCK_REPORT_DIR)/func.txt $(CLOCK_REPORT_DIR)/shift.txt > $(CLOCK_REPORT_DIR)/clock_trees.txt

# Worst slack between clk_core and clk_axi at both corners on the sign-off's
# parasitics, and the skew between the two clock pins that it allows
CROSS_DOMAIN_REPORT = $(BUILD_DIR)/cross_domain_slack.txt

.PHONY: cross-domain-slack

cross-domain-slack: scripts/cross_domain_slack.tcl $(SIGNOFF_SLOW_SPEF)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/cross_domain_slack.tcl RUN_LOG_NAME_STEM=7_cross_domain \
	  CROSS_SDC=$(PROJECT_DIR)/constraints/func.sdc CROSS_SPEF=$(SIGNOFF_SLOW_SPEF) CROSS_REPORT=$(CROSS_DOMAIN_REPORT)
	cat $(CROSS_DOMAIN_REPORT)

# The bench of 2.0 at the 1.0 GHz grade's clocks (1.0, 2.0 and 10.0 ns), through the
# sign-off's bench check, from a copy of the design description with those periods
BENCH_1GHZ_DIR = $(BUILD_DIR)/bench_1ghz

bench-1ghz:
	mkdir -p $(BENCH_1GHZ_DIR)
	python3 scripts/design_clocks.py --design design.json --out $(BENCH_1GHZ_DIR)/design.json \
	  --period clk_core=1.0 --period clk_axi=2.0 --period clk_sensor=10.0
	sed 's#^design = "design.json"#design = "$(patsubst $(PROJECT_DIR)/%,%,$(BENCH_1GHZ_DIR))/design.json"#' \
	  signoff/sample_queue.toml > $(BENCH_1GHZ_DIR)/sample_queue.toml
	grep -q '^design = "$(patsubst $(PROJECT_DIR)/%,%,$(BENCH_1GHZ_DIR))/design.json"' $(BENCH_1GHZ_DIR)/sample_queue.toml
	signoff run $(BENCH_1GHZ_DIR)/sample_queue.toml --only bench --out build/signoff/bench_1ghz -j $(NUM_CORES)

# Bench models of a patched copy: the sign-off's coverage build of the bench
# (line0) and of the probes bench (line1), made by its coverage check on the
# release 2.3 configuration pointed at the copy. The check's own verdict does not
# matter here, because the models are only used for the runs that follow.
BENCH_MODEL_COPY ?= $(ECO_FIXED)
BENCH_MODEL_OUT ?= build/signoff/bench_model_fixed
BENCH_MODEL = $(BENCH_MODEL_OUT)/coverage/line0/obj/bench
PROBES_MODEL = $(BENCH_MODEL_OUT)/coverage/line1/obj/bench

.PHONY: bench-model bench-seeds bench-seeds-2.1 bench-sweep-ci bench-sweep-held-out

bench-model:
	signoff run signoff/sample_queue_2_3.toml -D eco=$(BENCH_MODEL_COPY) --only coverage \
	  --out $(BENCH_MODEL_OUT) -j $(NUM_CORES) || true
	test -x $(BENCH_MODEL)
	test -x $(PROBES_MODEL)

# Bench runs at other seeds that fail on release 2.1's RTL (verification plan,
# Known failures), with the bench whose models draw from streams of their own.
# bench-seeds runs them on the fixed copy and fails if any fails. bench-seeds-2.1
# runs them on 2.1's RTL, where they still fail, and fails while any of them does.
BENCH_SEEDS_RUNS = tests/cases/bench_seeds/failing_runs_2_1.txt
BENCH_SEEDS_DIR = $(BUILD_DIR)/bench_seeds

define bench_seeds
	mkdir -p $(BENCH_SEEDS_DIR)/$(1)
	failed=0; total=0; \
	while read -r line; do \
	  case "$$line" in ""|"#"*) continue;; esac; \
	  total=$$((total + 1)); \
	  log=$(BENCH_SEEDS_DIR)/$(1)/run_$$total.log; \
	  $(2) $$line +period_ns=0.909 +verilator+coverage+file+$(BENCH_SEEDS_DIR)/$(1)/run_$$total.dat > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench seeds: $(1): pass  $$line"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench seeds: $(1): FAIL  $$line: $$(grep -m 1 'BENCH FAIL' $$log | cut -c1-160)"; \
	  fi; \
	done < $(BENCH_SEEDS_RUNS); \
	echo "bench seeds: $(1): $$failed of $$total runs fail"; \
	test $$failed -eq 0
endef

bench-seeds:
	$(MAKE) --no-print-directory eco-fixed
	$(MAKE) --no-print-directory bench-model
	$(call bench_seeds,fixed,$(BENCH_MODEL))

bench-seeds-2.1:
	$(MAKE) --no-print-directory eco-bench-2.1
	$(MAKE) --no-print-directory bench-model BENCH_MODEL_COPY=$(ECO_BENCH_2_1) BENCH_MODEL_OUT=build/signoff/bench_model_2_1
	$(call bench_seeds,2.1,build/signoff/bench_model_2_1/coverage/line0/obj/bench)

# Seeded sweeps of the probes bench on the fixed copy. The six runs with spill
# traffic come first in each list. The held-out seeds are those of the
# verification plan (Held-out seeds), and CI runs a short slice below them.
SWEEP_SPILL_RUNS = backpressure buckets reset_axi reset_core spill spill_whole
SWEEP_OTHER_RUNS = workload latency throttle registers weights reset_sensor reset_min backlog link_buffer \
  close_key
SWEEP_JOBS ?= $(NUM_CORES)
SWEEP = python3 scripts/bench_sweep.py --bench $(PROBES_MODEL) --extra '+probes +period_ns=0.909' \
  --jobs $(SWEEP_JOBS)

bench-sweep-ci:
	$(MAKE) --no-print-directory eco-fixed
	$(MAKE) --no-print-directory bench-model
	$(SWEEP) --tests $(SWEEP_SPILL_RUNS) $(SWEEP_OTHER_RUNS) --seeds 90001-90012 --out $(BUILD_DIR)/sweep_ci

bench-sweep-held-out:
	$(MAKE) --no-print-directory eco-fixed
	$(MAKE) --no-print-directory bench-model
	$(SWEEP) --tests $(addsuffix :1000001-1002100,$(SWEEP_SPILL_RUNS)) $(SWEEP_OTHER_RUNS) \
	  --seeds 1000001-1001000 --out $(BUILD_DIR)/sweep_held_out

# A drain that applies the throttle a cycle late must fail the two-lane check of the
# throttle run, on the fixed copy with the fault's patch applied last. With
# THROTTLE_LATE_PATCH empty the copy is the fixed copy itself, and the target fails.
THROTTLE_LATE_PATCH ?= tests/cases/throttle_late/drain_applies_throttle_late.patch
THROTTLE_LATE_COPY = $(ECO_COPIES)/throttle_late
THROTTLE_LATE_OUT = build/signoff/throttle_late
THROTTLE_LATE_SEEDS = 1 90001 90002 90003

.PHONY: check-throttle-late

check-throttle-late:
	python3 scripts/eco_copy.py --out $(THROTTLE_LATE_COPY) --bench eco/bench --rtl eco/rtl \
	  $(if $(THROTTLE_LATE_PATCH),--patch $(THROTTLE_LATE_PATCH))
	$(MAKE) --no-print-directory bench-model BENCH_MODEL_COPY=$(THROTTLE_LATE_COPY) BENCH_MODEL_OUT=$(THROTTLE_LATE_OUT)
	caught=0; \
	for seed in $(THROTTLE_LATE_SEEDS); do \
	  log=$(THROTTLE_LATE_OUT)/throttle_$$seed.log; \
	  $(THROTTLE_LATE_OUT)/coverage/line0/obj/bench +test=throttle +seed=$$seed +verilator+seed+$$seed +period_ns=0.909 \
	    +verilator+coverage+file+$(THROTTLE_LATE_OUT)/throttle_$$seed.dat > $$log 2>&1; \
	  if grep -q '^BENCH FAIL.*lanes in a beat while throttled' $$log; then \
	    caught=$$((caught + 1)); \
	    echo "throttle late: seed $$seed: caught"; \
	  else \
	    echo "throttle late: seed $$seed: NOT caught: $$(grep -m 1 '^BENCH' $$log | cut -c1-160)"; \
	  fi; \
	done; \
	echo "throttle late: $$caught of $(words $(THROTTLE_LATE_SEEDS)) throttle runs fail the two-lane check"; \
	test $$caught -eq $(words $(THROTTLE_LATE_SEEDS))

check-pins-placed: $(BUILD_DIR)/placed.def
	$(PIN_CHECK) --def $< --table $(CHECKS_DIR)/pins/placed.tsv

# Write the reference from release 1.1's final DEF, then commit it
pin-reference: releases-1.x
	$(PIN_CHECK) --def $(RELEASE_RESULTS)/eco/6_final.def --write-reference "make pin-reference"
	$(PIN_CHECK) --def $(RELEASE_RESULTS)/eco/6_final.def

# Power and IR with the bumps at the offsets that give the sensor's pins their
# largest drop, from a copy of the configuration that takes signoff/sensor_sources.toml
# instead. make signoff runs it beside the sign-off run.
SENSOR_IR_CONFIG ?= $(BUILD_DIR)/sensor_ir/sample_queue.toml
SENSOR_IR_OUT ?= $(BUILD_DIR)/sensor_ir/signoff

.PHONY: sensor-ir

sensor-ir:
	mkdir -p $(dir $(SENSOR_IR_CONFIG))
	sed 's#"signoff/power_sources.toml"#"signoff/sensor_sources.toml"#' $(SIGNOFF_CONFIG) > $(SENSOR_IR_CONFIG)
	grep -q signoff/sensor_sources.toml $(SENSOR_IR_CONFIG)
	$(SIGNOFF_ENV) signoff run $(SENSOR_IR_CONFIG) -D build=$(patsubst $(PROJECT_DIR)/%,%,$(BUILD_DIR)) \
	  --only ir --out $(SENSOR_IR_OUT) -j 2

# Judge the sensor's pins at the rails' worst offsets, from the sign-off run, and at
# their own worst, from make sensor-ir
check-sensor-drop:
	python3 scripts/sensor_pin_drop.py $(SIGNOFF_OUT)
	python3 scripts/sensor_pin_drop.py $(SENSOR_IR_OUT)

# Show each own check failing on its bad input. The spare check's bad input is the
# placed DEF with one grid cluster left out.
check-self-test: $(BUILD_DIR)/placed.def
	python3 scripts/check_spares.py --placed --self-test $(BUILD_DIR)/placed.def
	mkdir -p $(CHECKS_DIR)
	if $(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=3_check_floorplan_broken CHECK_DESIGN=$(RESULTS)/3_3_place_gp.odb \
	    CHECK_JUDGE_UTILIZATION=0 CHECK_MODIFY=$(PROJECT_DIR)/tests/cases/spares_broken/break.tcl \
	    > $(CHECKS_DIR)/floorplan_broken.log 2>&1; then \
	  echo "floorplan: self-test FAIL: broken spares passed"; exit 1; fi
	test "$$(grep -c '^MISS  spare' $(CHECKS_DIR)/floorplan_broken.log)" -ge 4 || \
	  { echo "floorplan: self-test FAIL: the broken spares gave too few misses"; exit 1; }
	grep '^MISS' $(CHECKS_DIR)/floorplan_broken.log
	echo "floorplan: self-test PASS: the broken spares fail"
	python3 scripts/scan_shift_tb.py --self-test --work $(CHECKS_DIR)/scan_self_test
	python3 scripts/vt_share.py --self-test
	python3 scripts/check_lef.py --self-test
	python3 scripts/compare_views.py --self-test
	python3 scripts/signoff_views.py --self-test
	python3 scripts/check_sensor_view.py --self-test --work $(CHECKS_DIR)/sensor_view_self_test
	python3 scripts/reset_x_tb.py --self-test --work $(CHECKS_DIR)/reset_x_self_test
	python3 scripts/random_start.py --self-test --work $(CHECKS_DIR)/random_start_self_test \
	  --seeds 1 --tests latency
	if python3 scripts/sensor_pin_drop.py tests/cases/sensor_drop; then \
	  echo "sensor drop: self-test FAIL: a 1.43% drop at the sensor passed"; exit 1; \
	else echo "sensor drop: self-test PASS: the bad case fails"; fi
	$(PIN_CHECK) --self-test --work $(CHECKS_DIR)/pins_self_test

# Prove the mutants listed in tests/cases/mutants equal to the RTL from reset. The
# last entry is a mutant that the bench catches, and it must give a counterexample.
mutant-proofs:
	python3 scripts/mutant_proof.py --jobs 3 --work $(PROJECT_DIR)/build/mutant_proofs

# Release 2.3's design description and bench on the fixed copy
function-checks-2.3:
	$(MAKE) --no-print-directory eco-fixed
	signoff run signoff/sample_queue_2_3.toml --only design,bench --out build/signoff/ci_function_2_3 -j $(NUM_CORES)

# Sign-off checks of the sources: lock, design description, bench, coverage and mutants
function-checks:
	signoff run signoff/sample_queue.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_function -j $(NUM_CORES)

# Early sign-off of the constraints and taps on the placed design
$(BUILD_DIR)/placed.def: $(BUILD_DIR)/place_check.txt flow/write_def.tcl
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_def \
	  DEF_DATABASE=3_3_place_gp.odb DEF_FILE=$@

early: $(BUILD_DIR)/placed.def
	signoff run signoff/sample_queue.toml --early $< --out build/signoff/ci_early

# Layout pictures of the routed designs for the README: 2.1's spares, and 2.3's block
picture: $(PICTURE)
	cp $(SPARE_PICTURE) doc/spares_2_1.png
	test -s $(RELEASE_2_3_BUILD)/reports/6_final.png || { echo "picture: run make final-2.3 first"; exit 1; }
	cp $(RELEASE_2_3_BUILD)/reports/6_final.png doc/layout_2_3.png

# Continuous integration: the source checks of 2.1 and of 2.3's fixed copy, a short
# seeded sweep of the fixed copy, the flow through global placement with its
# checks, the proofs, the early sign-off, and the floorplan, pin, spare and scan
# checks
ci: function-checks function-checks-2.3 bench-sweep-ci place ci-equivalence early check-floorplan-placed \
  check-pins-placed check-spares-placed check-reset-x check-random-start check-self-test

# A failed proof lets CI pass only while it stands as an open item in tb/pending
ci-equivalence: place
	$(MAKE) --no-print-directory equivalence || { \
	  grep -q '^equivalence ' tb/pending && \
	  echo "ci: equivalence failed and is listed as open in tb/pending"; }

clean:
	rm -rf $(BUILD_DIR)

# Metal-only change on a copy of the routed layout
include flow/metal.mk

# Patched copies of the RTL and bench for the releases after 2.1, whose changes are patches
# in eco/. The first copy is 2.1's RTL under the bench whose models draw from
# generators of their own. The second is the fixed RTL under the whole patched
# bench, with one more patch given by ECO_FAULT for a planted fault.
ECO_COPIES = build/eco
ECO_BENCH_2_1 = $(ECO_COPIES)/bench_2_1
ECO_FIXED = $(ECO_COPIES)/fixed
ECO_GENERATORS = eco/bench/01_model_generators.patch
ECO_FAULT ?=

.PHONY: eco-bench-2.1 eco-fixed

eco-bench-2.1:
	python3 scripts/eco_copy.py --out $(ECO_BENCH_2_1) --patch $(ECO_GENERATORS)

eco-fixed:
	python3 scripts/eco_copy.py --out $(ECO_FIXED) --bench eco/bench --rtl eco/rtl \
	  $(if $(ECO_FAULT),--patch $(ECO_FAULT))

# Releases 1.0 and 1.1, built by their own Makefile in a detached worktree of their
# release commit: 1.0 to GDS and views, 1.1 as the ECO on 1.0's routed database.
# The variables that this Makefile exports are cleared, because the release's
# settings would otherwise take them from the environment.
#
# 1.1's views are written from its sign-off's parasitics and timing, so the target
# runs only the slack group of 1.1's configuration there, which takes minutes. To
# sign both releases off, run make signoff in that worktree (about an hour and
# 30 GB). Its lock check finds no folder of locked files beside the worktree and
# reports itself not applicable, so the locked files are not compared there.
RELEASE_COMMIT = 19b2596
RELEASE_TREE = $(PROJECT_DIR)/build/releases/$(RELEASE_COMMIT)
RELEASE_RESULTS = $(RELEASE_TREE)/build/flow/results/$(PLATFORM)/$(DESIGN_NICKNAME)
RELEASE_ECO_SIGNOFF = build/flow/eco/signoff
RELEASE_EXPORTS = $(shell sed -n 's/^ *export \([A-Za-z0-9_]*\).*/\1/p' flow/*.mk tools/*.mk)
RELEASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(addprefix -u ,$(RELEASE_EXPORTS)) \
  $(MAKE) --no-print-directory -C $(RELEASE_TREE) NUM_CORES=$(NUM_CORES)

.PHONY: releases-1.x

releases-1.x:
	@echo "releases: $(RELEASE_COMMIT) in $(RELEASE_TREE), started $$(date -u '+%F %T')"
	test -e $(RELEASE_TREE)/.git || git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT)
	test "$$(git -C $(RELEASE_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT)^{commit})"
	test -z "$$(git -C $(RELEASE_TREE) status --porcelain --untracked-files=no)"
	$(RELEASE_MAKE) final views eco-final
	test -s $(RELEASE_TREE)/$(RELEASE_ECO_SIGNOFF)/parasitics/SS.spef || \
	  { cd $(RELEASE_TREE) && signoff run signoff/sample_queue_eco.toml --only slack \
	      --out $(RELEASE_ECO_SIGNOFF) -j $(NUM_CORES); }
	$(RELEASE_MAKE) eco-views
	ls -l $(RELEASE_RESULTS)/base/6_final.gds $(RELEASE_RESULTS)/eco/6_final.gds
	@echo "releases: 1.0 and 1.1 built, finished $$(date -u '+%F %T')"

# Release 2.0, built by its own Makefile in a detached worktree of its release
# commit, to GDS and views. Its views are written from its sign-off's parasitics,
# so the slack group of its configuration runs there first. The final DEF is
# compared with that of the release's sign-off (run 70), whose SHA-256 is given here.
RELEASE_2_0_COMMIT = 296a0f2
RELEASE_2_0_TREE = $(PROJECT_DIR)/build/releases/$(RELEASE_2_0_COMMIT)
RELEASE_2_0_RESULTS = $(RELEASE_2_0_TREE)/build/flow/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
RELEASE_2_0_DEF_SHA256 = 45a620fdaa01d25056d1dbc963f9a3c2f84c4c0bdfb369b57d143b05694206f6
RELEASE_2_0_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(addprefix -u ,$(RELEASE_EXPORTS)) \
  $(MAKE) --no-print-directory -C $(RELEASE_2_0_TREE) NUM_CORES=$(NUM_CORES)

.PHONY: release-2.0

release-2.0:
	@echo "releases: $(RELEASE_2_0_COMMIT) in $(RELEASE_2_0_TREE), started $$(date -u '+%F %T')"
	test -e $(RELEASE_2_0_TREE)/.git || git worktree add --detach $(RELEASE_2_0_TREE) $(RELEASE_2_0_COMMIT)
	test "$$(git -C $(RELEASE_2_0_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_2_0_COMMIT)^{commit})"
	test -z "$$(git -C $(RELEASE_2_0_TREE) status --porcelain --untracked-files=no)"
	$(RELEASE_2_0_MAKE) final sensor-views
	test -s $(RELEASE_2_0_TREE)/build/flow/signoff/parasitics/SS.spef || \
	  { cd $(RELEASE_2_0_TREE) && signoff run signoff/sample_queue.toml -D build=build/flow --only slack \
	      --out build/flow/signoff -j $(NUM_CORES); }
	$(RELEASE_2_0_MAKE) views
	@if [ "$$(sha256sum < $(RELEASE_2_0_RESULTS)/6_final.def | cut -d' ' -f1)" = "$(RELEASE_2_0_DEF_SHA256)" ]; then \
	  echo "releases: 2.0's final DEF equals the signed-off one (run 70)"; \
	else echo "releases: 2.0's final DEF differs from the signed-off one (run 70)"; exit 1; fi
	ls -l $(RELEASE_2_0_RESULTS)/6_final.gds $(RELEASE_2_0_TREE)/build/flow/views/contents.txt
	@echo "releases: 2.0 built, finished $$(date -u '+%F %T')"

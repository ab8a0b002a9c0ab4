# Metal-only change on the release's routed layout

# The change is a table in eco/ with a line for each pin that moves: the pin as
# INSTANCE/PIN and its new net, which is created if the layout lacks it. The stage
# works on a copy of the release's final database in a flow variant of its own,
# so the release's results stay as they are.
METAL_CHANGE ?= eco/change_2_2.txt
METAL_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/metal
METAL_FLOW = $(FLOW) FLOW_VARIANT=metal
METAL_STAMP := $(call stage_stamp,metal,flow/metal_change.tcl flow/route.tcl $(METAL_CHANGE), \
  METAL_CHANGE DETAILED_ROUTE_END_ITERATION)

# SHA-256 of the released final DEF of release 2.1. The stage starts only from
# that layout. Give another value on the command line for a trial on another build.
METAL_BASE_DEF_SHA256 ?= 7eec53ddce6aa808d76cf37ced3d95c0300dd36df6d4d7ae1f645b0024e9c807

.PHONY: metal-map metal-route metal-final metal-views metal-signoff metal-reference metal-equivalence

# Reconnect the spares, then route the touched nets globally and in detail
metal-route: $(METAL_RESULTS)/metal_1_route.odb

$(METAL_RESULTS)/metal_1_route.odb: $(RESULTS)/6_final.def $(METAL_STAMP)
	@if [ -z "$(METAL_BASE_DEF_SHA256)" ]; then \
	  echo "metal: METAL_BASE_DEF_SHA256 is not set, so the released layout is not known"; exit 1; fi
	@if [ "$$(sha256sum < $(RESULTS)/6_final.def | cut -d' ' -f1)" != "$(METAL_BASE_DEF_SHA256)" ]; then \
	  echo "metal: $(RESULTS)/6_final.def is not the released layout (SHA-256 $(METAL_BASE_DEF_SHA256))"; exit 1; fi
	@echo "metal: starting from the released layout, SHA-256 $(METAL_BASE_DEF_SHA256)"
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_change.tcl RUN_LOG_NAME_STEM=metal_1_route \
	  METAL_START_DATABASE=$(RESULTS)/6_final.odb METAL_CHANGE=$(abspath $(METAL_CHANGE)) \
	  METAL_OUTPUT=metal_1_route.odb METAL_REPORT_SDC=$(PROJECT_DIR)/constraints/func.sdc

# Fill as the release does, and take the release's constraints. No cell has moved,
# so the fill step finds no gap.
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/metal_1_route.odb flow/routed_fill.tcl
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/routed_fill.tcl RUN_LOG_NAME_STEM=metal_2_fill \
	  ROUTED_FILL_INPUT=metal_1_route.odb ROUTED_FILL_OUTPUT=6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(METAL_RESULTS)/6_1_fill.sdc

# Final database, DEF, netlist, parasitics and GDS of the variant
$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_1_fill.odb $(FINAL_STAMP)
	$(METAL_FLOW) do-6_final.sdc do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	$(METAL_FLOW) do-gds

metal-final: $(METAL_RESULTS)/6_final.gds
	@echo "metal: $(METAL_CHANGE) applied, final layout in $(METAL_RESULTS)"

# Map the gate netlists in eco/gates onto free spares of the release's layout,
# nearest first, and write the change table. Commit the table with the gates.
METAL_GATES = $(wildcard eco/gates/*.v)
METAL_TABLE = eco/change_2_2.txt

metal-map: $(RESULTS)/6_final.v $(RESULTS)/6_final.def
	python3 scripts/eco_map.py --gates eco/gates --netlist $(RESULTS)/6_final.v \
	  --def $(RESULTS)/6_final.def --out $(METAL_TABLE)

# Reference for the change's equivalence: the release's synthesized netlist with
# the same gates on the same spares, so that it keeps the release's structure
# where the RTL did not change. It is proved against the fixed RTL, in a copy of
# rtl/ with the patches of eco/rtl alone, so that the proof waits on no bench patch.
METAL_REFERENCE = $(BUILD_DIR)/metal/reference.v
METAL_FIXED_RTL = $(BUILD_DIR)/metal/fixed_rtl
METAL_FIXED_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

metal-reference: $(METAL_REFERENCE)

$(METAL_REFERENCE): $(SYNTH_NETLIST_FILES) $(METAL_GATES) $(METAL_TABLE) scripts/eco_netlist.py scripts/eco_map.py
	python3 scripts/eco_netlist.py --synth $(SYNTH_NETLIST_FILES) --gates eco/gates --change $(METAL_TABLE) --out $@

metal-equivalence: $(METAL_REFERENCE)
	python3 scripts/eco_copy.py --out $(METAL_FIXED_RTL) --rtl eco/rtl
	$(EQUIVALENCE_RUN) --work $(BUILD_DIR)/metal/equivalence --netlist $(METAL_REFERENCE) \
	  --files $$($(METAL_FIXED_FILES) $(METAL_FIXED_RTL)/design.json)

# Sign-off of the change, a group of checks at a time, each in a folder of its
# own because a run empties its folder. A fix that is to be released runs the
# whole configuration instead.
METAL_SIGNOFF_CONFIG ?= signoff/sample_queue_metal.toml
METAL_SIGNOFF_DIR = $(PROJECT_DIR)/build/signoff_metal
METAL_SIGNOFF_GROUPS ?= frozen,routing drc lvs equiv slack

metal-signoff: metal-final sensor-views $(METAL_REFERENCE)
	failed=""; \
	for group in $(METAL_SIGNOFF_GROUPS); do \
	  echo "metal signoff: $$group"; \
	  signoff run $(METAL_SIGNOFF_CONFIG) -D build=$(patsubst $(PROJECT_DIR)/%,%,$(BUILD_DIR)) --only $$group \
	    --out $(patsubst $(PROJECT_DIR)/%,%,$(METAL_SIGNOFF_DIR))/$${group%%,*} -j $(NUM_CORES) || failed="$$failed $$group"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal signoff: failed:$$failed"; exit 1; fi; \
	echo "metal signoff: passed"

# Hand-off views of the change, written as the release's are, from the parasitics
# and reference registers of the change's own slack run
METAL_VIEWS = $(BUILD_DIR)/metal/views
METAL_VIEW_SDC_DIR = $(METAL_VIEWS)/constraints
METAL_SLACK_OUT = $(METAL_SIGNOFF_DIR)/slack
METAL_SIGNOFF_FILES = $(addprefix $(METAL_SLACK_OUT)/,parasitics/SS.spef parasitics/FF.spef \
  timing/func/SS/sta.tsv timing/func/FF/sta.tsv)
METAL_VIEW_RUN = $(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl VIEWS_DIR=$(METAL_VIEWS) \
  VIEW_SDC_DIR=$(METAL_VIEW_SDC_DIR) VIEW_DRIVER_SDC=$(PROJECT_DIR)/constraints/common.sdc \
  VIEW_DATABASE=$(METAL_RESULTS)/6_final.odb

metal-views: $(METAL_VIEWS)/contents.txt sensor-views

$(METAL_SIGNOFF_FILES):
	@echo "metal-views: $@ is missing, so run the change's slack group (make metal-signoff) first"
	@exit 1

$(METAL_VIEWS)/contents.txt: $(addprefix $(METAL_RESULTS)/6_final.,odb def gds v) $(METAL_SIGNOFF_FILES) \
  flow/views.tcl $(wildcard constraints/*.sdc)
	rm -rf $(METAL_VIEWS)
	mkdir -p $(METAL_VIEW_SDC_DIR)
	for sdc in constraints/*.sdc; do grep -v '^ *set_driving_cell' $$sdc > $(METAL_VIEW_SDC_DIR)/$$(basename $$sdc); done
	$(METAL_VIEW_RUN) CORNERS=slow VIEW_MODE=func VIEW_SPEF=$(METAL_SLACK_OUT)/parasitics/SS.spef \
	  VIEW_REFERENCES=$(METAL_SLACK_OUT)/timing/func/SS/sta.tsv RUN_LOG_NAME_STEM=metal_views_slow
	$(METAL_VIEW_RUN) CORNERS=fast VIEW_MODE=func VIEW_SPEF=$(METAL_SLACK_OUT)/parasitics/FF.spef \
	  VIEW_REFERENCES=$(METAL_SLACK_OUT)/timing/func/FF/sta.tsv RUN_LOG_NAME_STEM=metal_views_fast
	$(METAL_VIEW_RUN) CORNERS=slow VIEW_MODE=shift VIEW_SPEF=$(METAL_SLACK_OUT)/parasitics/SS.spef \
	  RUN_LOG_NAME_STEM=metal_views_shift
	cp $(METAL_RESULTS)/6_final.gds $(METAL_VIEWS)/$(DESIGN_NAME).gds
	cp $(METAL_RESULTS)/6_final.def $(METAL_VIEWS)/$(DESIGN_NAME).def
	cp $(METAL_RESULTS)/6_final.v $(METAL_VIEWS)/$(DESIGN_NAME).v
	mkdir -p $(METAL_VIEWS)/sensor
	cp macros/thermal_droop_sensor.lef macros/thermal_droop_sensor.v macros/thermal_droop_sensor_*.lib $(METAL_VIEWS)/sensor
	cd $(METAL_VIEWS) && ls -l $(DESIGN_NAME)* sensor > contents.txt
# Release 2.3: a second metal-only change, on 2.2's routed layout, in a flow
# variant of its own. It starts only from 2.2's final DEF as released.
METAL_2_3_CHANGE ?= eco/change_2_3.txt
METAL_2_3_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/metal_2_3
METAL_2_3_FLOW = $(FLOW) FLOW_VARIANT=metal_2_3
METAL_2_3_STAMP := $(call stage_stamp,metal_2_3,flow/metal_change.tcl flow/route.tcl $(METAL_2_3_CHANGE), \
  METAL_2_3_CHANGE DETAILED_ROUTE_END_ITERATION)
METAL_2_3_BASE_DEF_SHA256 ?= e8062990868b68da73763cfa9f46c66a99a30dc63980f0fa21c46dff69a4f202

.PHONY: metal-2.3-map metal-2.3-final metal-2.3-reference metal-2.3-equivalence

$(METAL_2_3_RESULTS)/metal_1_route.odb: $(METAL_RESULTS)/6_final.def $(METAL_2_3_STAMP)
	@if [ "$$(sha256sum < $(METAL_RESULTS)/6_final.def | cut -d' ' -f1)" != "$(METAL_2_3_BASE_DEF_SHA256)" ]; then \
	  echo "metal 2.3: $(METAL_RESULTS)/6_final.def is not 2.2's layout (SHA-256 $(METAL_2_3_BASE_DEF_SHA256))"; exit 1; fi
	@echo "metal 2.3: starting from 2.2's layout, SHA-256 $(METAL_2_3_BASE_DEF_SHA256)"
	$(METAL_2_3_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_change.tcl RUN_LOG_NAME_STEM=metal_1_route \
	  METAL_START_DATABASE=$(METAL_RESULTS)/6_final.odb METAL_CHANGE=$(abspath $(METAL_2_3_CHANGE)) \
	  METAL_OUTPUT=metal_1_route.odb METAL_REPORT_SDC=$(PROJECT_DIR)/constraints/func.sdc

$(METAL_2_3_RESULTS)/6_1_fill.odb: $(METAL_2_3_RESULTS)/metal_1_route.odb flow/routed_fill.tcl
	$(METAL_2_3_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/routed_fill.tcl RUN_LOG_NAME_STEM=metal_2_fill \
	  ROUTED_FILL_INPUT=metal_1_route.odb ROUTED_FILL_OUTPUT=6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(METAL_2_3_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(METAL_2_3_RESULTS)/6_1_fill.sdc

$(METAL_2_3_RESULTS)/6_final.def: $(METAL_2_3_RESULTS)/6_1_fill.odb $(FINAL_STAMP)
	$(METAL_2_3_FLOW) do-6_final.sdc do-6_report

$(METAL_2_3_RESULTS)/6_final.gds: $(METAL_2_3_RESULTS)/6_final.def
	$(METAL_2_3_FLOW) do-gds

metal-2.3-final: $(METAL_2_3_RESULTS)/6_final.gds
	@echo "metal 2.3: $(METAL_2_3_CHANGE) applied, final layout in $(METAL_2_3_RESULTS)"

# Map the gate netlists of eco/gates_2_3 onto the spares that 2.2 left free
METAL_2_3_GATES = $(wildcard eco/gates_2_3/*.v)

metal-2.3-map: $(METAL_RESULTS)/6_final.def
	python3 scripts/eco_map.py --gates eco/gates_2_3 --netlist $(METAL_RESULTS)/6_final.v \
	  --def $(METAL_RESULTS)/6_final.def --out $(METAL_2_3_CHANGE) --title "Release 2.3: the spill hold on 2.2's spare cells"

# Reference: 2.2's reference with the same gates on the same spares, proved
# against the fixed RTL, which holds every patch of eco/rtl
METAL_2_3_REFERENCE = $(BUILD_DIR)/metal_2_3/reference.v

metal-2.3-reference: $(METAL_2_3_REFERENCE)

$(METAL_2_3_REFERENCE): $(METAL_REFERENCE) $(METAL_2_3_GATES) $(METAL_2_3_CHANGE) scripts/eco_netlist.py scripts/eco_map.py
	python3 scripts/eco_netlist.py --synth $(METAL_REFERENCE) --gates eco/gates_2_3 --change $(METAL_2_3_CHANGE) --out $@

metal-2.3-equivalence: $(METAL_2_3_REFERENCE)
	python3 scripts/eco_copy.py --out $(METAL_FIXED_RTL) --rtl eco/rtl
	$(EQUIVALENCE_RUN) --work $(BUILD_DIR)/metal_2_3/equivalence --netlist $(METAL_2_3_REFERENCE) \
	  --files $$($(METAL_FIXED_FILES) $(METAL_FIXED_RTL)/design.json)

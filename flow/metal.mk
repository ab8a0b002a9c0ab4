# Metal-only change of release 2.2 on 2.1's routed layout

# Release 2.2's sign-off configuration and its views targets stand at its release
# commit. Head keeps the stage, so that make rebuilds 2.2's layout and proves its
# reference against 2.2's RTL.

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

.PHONY: metal-map metal-route metal-final metal-reference metal-equivalence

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
# where the RTL did not change. It is proved against 2.2's RTL, a copy of rtl/ with
# the RTL patches of 2.2 alone, so that the proof waits on no bench patch and on no
# later fix.
METAL_RTL_PATCHES = eco/rtl/10_spill_choice_settle.patch eco/rtl/20_scan_hold_release.patch \
  eco/rtl/40_temp_limit_release_zero.patch eco/rtl/41_id_revision.patch
METAL_REFERENCE = $(BUILD_DIR)/metal/reference.v
METAL_FIXED_RTL = $(BUILD_DIR)/metal/fixed_rtl
METAL_FIXED_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

metal-reference: $(METAL_REFERENCE)

$(METAL_REFERENCE): $(SYNTH_NETLIST_FILES) $(METAL_GATES) $(METAL_TABLE) scripts/eco_netlist.py scripts/eco_map.py
	python3 scripts/eco_netlist.py --synth $(SYNTH_NETLIST_FILES) --gates eco/gates --change $(METAL_TABLE) --out $@

metal-equivalence: $(METAL_REFERENCE)
	python3 scripts/eco_copy.py --out $(METAL_FIXED_RTL) $(addprefix --patch ,$(METAL_RTL_PATCHES))
	$(EQUIVALENCE_RUN) --work $(BUILD_DIR)/metal/equivalence --netlist $(METAL_REFERENCE) \
	  --files $$($(METAL_FIXED_FILES) $(METAL_FIXED_RTL)/design.json)

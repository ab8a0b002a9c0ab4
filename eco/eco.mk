# Release 1.1: thermal-throttle hysteresis as a functional ECO on 1.0's routed database

ECO_DIR = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_DESIGN_FILES = $(addprefix $(ECO_SRC)/,$(DESIGN_FILES))

# Patched sources

.PHONY: eco-sources

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) eco/design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py --design design.json --source $(patsubst $(PROJECT_DIR)/%,%,$(ECO_SRC)) --out $@

$(ECO_DESIGN_FILES): $(ECO_DESIGN)

# Synthesis of the patched RTL

.PHONY: eco-synth

include tools/eco.mk

eco-synth: $(ECO_SYNTH_NETLIST)

# Netlist patch: the changed registers' fan-in cones from the patched synthesis,
# gates of 1.0 reused where the structure matches, and the dead gates swept

ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_EDITS = $(ECO_PATCH_DIR)/edits.txt

$(ECO_EDITS): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST_FILES) $(RESULTS)/6_final.def eco/netlist_patch.py eco/registers.txt
	mkdir -p $(ECO_PATCH_DIR)
	python3 eco/netlist_patch.py --old $(SYNTH_NETLIST_FILES) --new $(ECO_SYNTH_NETLIST) --def $(RESULTS)/6_final.def \
	  --registers eco/registers.txt --lib $(SLOW_LIB_FILES) --edits $@.partial --report $(ECO_PATCH_DIR)/report.json
	mv $@.partial $@

# Layout stages of the ECO, as a flow variant beside 1.0's

ECO_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco

.PHONY: eco-route

eco-route: $(ECO_RESULTS)/eco_1_route.odb

$(ECO_RESULTS)/eco_1_route.odb: $(ECO_EDITS) $(RESULTS)/6_final.odb eco/eco.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco_1_route \
	  ECO_START_DATABASE=$(RESULTS)/6_final.odb ECO_START_GUIDES=$(RESULTS)/route.guide ECO_EDITS=$(ECO_EDITS)

$(ECO_RESULTS)/eco_2_repair.odb: $(ECO_RESULTS)/eco_1_route.odb eco/repair.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_2_repair

# Fill, then the flow's final report, netlist, parasitics and GDS of the variant

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_2_repair.odb eco/fill.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/eco/fill.tcl RUN_LOG_NAME_STEM=eco_3_fill
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds

.PHONY: eco-final

eco-final: $(ECO_RESULTS)/6_final.gds

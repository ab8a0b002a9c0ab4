# Tool commands

SYNTHESIS = gatesyn
PLACE_ROUTE = /usr/local/bin/laypnr

# The flow runs every layout step in the place-and-route tool
FLOW_TOOLS = OPENROAD_EXE=$(PLACE_ROUTE)

# Synthesis
SYNTH_EFFORT ?= high
SYNTH_LIBS = $(call cell_libs,SS) $(REGFILE_LIBS) $(SENSOR_DIR)/thermal_droop_sensor_slow.lib
SYNTH_SDC = $(PROJECT_DIR)/constraints/func.sdc

$(SYNTH_NETLIST_FILES): $(DESIGN_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl flow/config.mk
	@echo "synthesis: $(words $(DESIGN_FILES)) source files, $(NUM_CORES) threads"
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(DESIGN_NAME) \
	SYNTH_FILES="$(DESIGN_FILES)" \
	SYNTH_MACROS="$(MACRO_NAMES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_BARRED_CELLS)" \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_OUT_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

# Equivalence with the RTL, of the synthesized and of the placed netlist. The placed
# one holds scan, so it is compared in functional mode, without the scan outputs.
EQUIVALENCE_DIR = $(BUILD_DIR)/equivalence
EQUIVALENCE_RUN = python3 tools/equivalence.py --top $(DESIGN_NAME) \
  --stages $(SYNTH_DIR)/stages --libs $(SYNTH_LIBS) --macros $(MACRO_NAMES) \
  --clocks clk_core clk_axi clk_sensor --threads $(NUM_CORES) --files $(DESIGN_FILES)
SYNTH_EQUIVALENCE = $(EQUIVALENCE_DIR)/synth.pass
PLACE_EQUIVALENCE = $(EQUIVALENCE_DIR)/place.pass

$(SYNTH_EQUIVALENCE): $(SYNTH_NETLIST_FILES) tools/equivalence.py
	rm -f $@
	$(EQUIVALENCE_RUN) --work $(EQUIVALENCE_DIR)/synth --netlist $(SYNTH_NETLIST_FILES)
	touch $@

$(PLACE_EQUIVALENCE): $(RESULTS)/3_3_place_gp.odb flow/write_netlist.tcl tools/equivalence.py
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=3_netlist \
	  NETLIST_DATABASE=3_3_place_gp.odb NETLIST_FILE=$(EQUIVALENCE_DIR)/3_3_place_gp.v
	$(EQUIVALENCE_RUN) --work $(EQUIVALENCE_DIR)/place --netlist $(EQUIVALENCE_DIR)/3_3_place_gp.v \
	  --remove-port scan_out --constant scan_en=0
	touch $@

# Synthesis of the ECO's patched RTL, with 1.0's script and settings

ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) tools/synth.tcl flow/config.mk $(wildcard constraints/*.sdc)
	@echo "eco synthesis: $(words $(ECO_DESIGN_FILES)) patched source files, $(NUM_CORES) threads"
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=$(DESIGN_NAME) \
	SYNTH_FILES="$(ECO_DESIGN_FILES)" \
	SYNTH_MACROS="$(MACRO_NAMES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_BARRED_CELLS)" \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_OUT_DIR=$(ECO_SYNTH_DIR) \
	SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTHESIS) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	test -s $@

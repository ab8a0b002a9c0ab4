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

# Project checks of the ECO

# The check scripts read design.json at their own root, and 1.0's scripts stay as
# they are, so they run from a copy of the root whose design.json describes the
# patched sources.
ECO_CHECK_ROOT = $(ECO_DIR)/root
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_FINAL_NETLIST = $(ECO_RESULTS)/6_final.v

$(ECO_CHECK_ROOT)/design.json: $(ECO_DESIGN) eco/design.py $(wildcard scripts/*.py tools/*.sh)
	rm -rf $(ECO_CHECK_ROOT)
	mkdir -p $(ECO_CHECK_ROOT)
	cp -r scripts tools $(ECO_CHECK_ROOT)
	ln -s $(PROJECT_DIR)/macros $(PROJECT_DIR)/tests $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_CHECK_ROOT)
	python3 eco/design.py --design design.json --source . --out $@

.PHONY: eco-check-scan eco-check-vt eco-check-reset-x eco-check-random-start eco-check-floorplan \
  eco-check-sensor-drop eco-sensor-ir

eco-check-scan:
	python3 scripts/scan_shift_tb.py $(ECO_FINAL_NETLIST) --synchronizers $(ECO_SYNTH_DIR)/synchronizers.txt \
	  --work $(ECO_CHECKS_DIR)/scan

eco-check-vt:
	python3 scripts/vt_share.py $(ECO_FINAL_NETLIST)

eco-check-reset-x: $(ECO_CHECK_ROOT)/design.json
	cd $(ECO_CHECK_ROOT) && python3 scripts/reset_x_tb.py --work $(ECO_CHECKS_DIR)/reset_x

eco-check-random-start: $(ECO_CHECK_ROOT)/design.json
	cd $(ECO_CHECK_ROOT) && python3 scripts/random_start.py --work $(ECO_CHECKS_DIR)/random_start \
	  --seeds $(RANDOM_START_SEEDS) --jobs $(NUM_CORES)

eco-check-floorplan:
	$(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=eco_check_floorplan CHECK_DESIGN=$(ECO_RESULTS)/6_final.odb \
	  CHECK_JUDGE_UTILIZATION=0

ECO_SIGNOFF_OUT = $(ECO_DIR)/signoff

# Power and IR with the bumps at the sensor pins' worst offsets, as for 1.0
ECO_SENSOR_IR_CONFIG = $(ECO_DIR)/sensor_ir/sample_queue_eco.toml
ECO_SENSOR_IR_OUT = $(ECO_DIR)/sensor_ir/signoff

eco-sensor-ir:
	mkdir -p $(dir $(ECO_SENSOR_IR_CONFIG))
	sed 's#"signoff/power_sources.toml"#"signoff/sensor_sources.toml"#' signoff/sample_queue_eco.toml > $(ECO_SENSOR_IR_CONFIG)
	grep -q signoff/sensor_sources.toml $(ECO_SENSOR_IR_CONFIG)
	signoff run $(ECO_SENSOR_IR_CONFIG) -D build=$(patsubst $(PROJECT_DIR)/%,%,$(BUILD_DIR)) \
	  --only ir --out $(ECO_SENSOR_IR_OUT) -j 2

eco-check-sensor-drop:
	python3 scripts/sensor_pin_drop.py $(ECO_SIGNOFF_OUT)
	python3 scripts/sensor_pin_drop.py $(ECO_SENSOR_IR_OUT)

# Layout picture of the ECO
ECO_PICTURE = $(BUILD_DIR)/reports/eco_final.png
ECO_PATCH_PICTURE = $(BUILD_DIR)/reports/eco_patch.png

$(ECO_PICTURE): $(ECO_RESULTS)/6_final.def eco/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/eco/picture.tcl \
	  RUN_LOG_NAME_STEM=eco_picture PICTURE_FILE=$@ PATCH_PICTURE_FILE=$(ECO_PATCH_PICTURE) \
	  OPENROAD_EXE=$(shell command -v openroad)

.PHONY: eco-picture

eco-picture: $(ECO_PICTURE)
	cp $(ECO_PICTURE) doc/layout_1_1.png
	cp $(ECO_PATCH_PICTURE) doc/layout_1_1_patch.png

# Hand-off views from the ECO's layout and its sign-off's parasitics
ECO_SIGNOFF = $(ECO_SIGNOFF_OUT)

include eco/views.mk

# Sign-off of release 1.1: the ECO from 1.0's routed database, the sign-off command,
# the views from its parasitics, then the project's checks on the ECO
ECO_SIGNOFF_ARGS ?=
ECO_SIGNOFF_CHECKS = eco-check-scan eco-check-vt eco-check-reset-x eco-check-random-start eco-check-floorplan \
  eco-check-sensor-drop eco-check-views

.PHONY: eco-signoff

eco-signoff: eco-final sensor-views
	failed=""; \
	$(MAKE) --no-print-directory eco-sensor-ir > $(ECO_DIR)/sensor_ir.log 2>&1 & sensor_ir=$$!; \
	signoff run signoff/sample_queue_eco.toml -D build=$(patsubst $(PROJECT_DIR)/%,%,$(BUILD_DIR)) \
	  --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS) || failed="sign-off"; \
	wait $$sensor_ir || failed="$$failed sensor-ir"; \
	tail -n 4 $(ECO_DIR)/sensor_ir.log; \
	$(MAKE) --no-print-directory eco-views || failed="$$failed views"; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
	  echo "eco signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco signoff: failed:$$failed"; exit 1; fi; \
	echo "eco signoff: passed"

# Bench of the patched sources at the speed grade's clocks, in simulation only.
# Sign-off finds the design description under the build folder, so the
# description at these periods goes to a build folder of its own.
ECO_SPEED_GRADE_BUILD = $(ECO_DIR)/speed_grade_bench
ECO_SPEED_GRADE_PERIODS = --period clk_core=0.909 --period clk_axi=1.818 --period clk_sensor=10.0

.PHONY: eco-bench-speed-grade

eco-bench-speed-grade: eco-sources
	mkdir -p $(ECO_SPEED_GRADE_BUILD)/eco/src
	python3 eco/design.py --design design.json --source $(patsubst $(PROJECT_DIR)/%,%,$(ECO_SRC)) \
	  $(ECO_SPEED_GRADE_PERIODS) --out $(ECO_SPEED_GRADE_BUILD)/eco/src/design.json
	signoff run signoff/sample_queue_eco.toml -D build=$(patsubst $(PROJECT_DIR)/%,%,$(ECO_SPEED_GRADE_BUILD)) \
	  --only bench --out build/signoff/eco_bench_speed_grade -j $(NUM_CORES)

# Sign-off checks of the patched sources, for continuous integration
.PHONY: eco-function-checks

eco-function-checks: eco-sources
	signoff run signoff/sample_queue_eco.toml -D build=$(patsubst $(PROJECT_DIR)/%,%,$(BUILD_DIR)) \
	  --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco_function -j $(NUM_CORES)

# Mutant proofs on the patched RTL. Only the free-list proof is run, because its
# mutant survives in 1.1's draw too, with the bench-caught mutant as the bad input.
.PHONY: eco-mutant-proofs

eco-mutant-proofs: eco-sources
	python3 scripts/mutant_proof.py --jobs 2 --source $(ECO_SRC) --work $(ECO_DIR)/mutant_proofs \
	  queue_manager_next_free_reset queue_manager_take_inverted

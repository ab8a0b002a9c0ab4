# ECO hand-off views

# Where the ECO's views and their check go
ECO_VIEWS ?= $(BUILD_DIR)/eco/views
ECO_VIEW_CHECK ?= $(BUILD_DIR)/eco/view_check

# Each view corner takes the sign-off's parasitics and reference registers of its
# own corner. ASAP7 has one set of RC rules, so the two SPEF files hold the same wires.
ECO_SLOW_SPEF = $(ECO_SIGNOFF)/parasitics/SS.spef
ECO_FAST_SPEF = $(ECO_SIGNOFF)/parasitics/FF.spef
ECO_SLOW_TIMING = $(ECO_SIGNOFF)/timing/func/SS/sta.tsv
ECO_FAST_TIMING = $(ECO_SIGNOFF)/timing/func/FF/sta.tsv

.PHONY: eco-views eco-check-views eco-check-views-self-test

# Write the views one corner a session, from constraints without set_driving_cell,
# as for release 1.0, but time them on the sign-off's own parasitics
ECO_VIEW_SDC_DIR = $(ECO_VIEWS)/constraints
ECO_VIEW_RUN = $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/eco/views.tcl VIEWS_DIR=$(ECO_VIEWS) \
  VIEW_SDC_DIR=$(ECO_VIEW_SDC_DIR) VIEW_DRIVER_SDC=$(PROJECT_DIR)/constraints/common.sdc \
  VIEW_DATABASE=$(ECO_RESULTS)/6_final.odb

eco-views: $(ECO_VIEWS)/contents.txt

$(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) $(ECO_SLOW_TIMING) $(ECO_FAST_TIMING):
	@echo "eco-views: $@ is missing, so run the ECO's sign-off (at least its slack group) on its final DEF first"
	@exit 1

$(ECO_VIEWS)/contents.txt: $(addprefix $(ECO_RESULTS)/6_final.,odb def gds v) $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) \
  $(ECO_SLOW_TIMING) $(ECO_FAST_TIMING) eco/views.tcl $(wildcard constraints/*.sdc)
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEW_SDC_DIR)
	for sdc in constraints/*.sdc; do grep -v '^ *set_driving_cell' $$sdc > $(ECO_VIEW_SDC_DIR)/$$(basename $$sdc); done
	$(ECO_VIEW_RUN) CORNERS=slow VIEW_MODE=func VIEW_SPEF=$(ECO_SLOW_SPEF) \
	  VIEW_REFERENCES=$(ECO_SLOW_TIMING) RUN_LOG_NAME_STEM=eco_views_slow
	$(ECO_VIEW_RUN) CORNERS=fast VIEW_MODE=func VIEW_SPEF=$(ECO_FAST_SPEF) \
	  VIEW_REFERENCES=$(ECO_FAST_TIMING) RUN_LOG_NAME_STEM=eco_views_fast
	$(ECO_VIEW_RUN) CORNERS=slow VIEW_MODE=shift VIEW_SPEF=$(ECO_SLOW_SPEF) RUN_LOG_NAME_STEM=eco_views_shift
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/$(DESIGN_NAME).gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_VIEWS)/$(DESIGN_NAME).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/$(DESIGN_NAME).v
	mkdir -p $(ECO_VIEWS)/sensor
	cp macros/thermal_droop_sensor.lef macros/thermal_droop_sensor.v macros/thermal_droop_sensor_*.lib $(ECO_VIEWS)/sensor
	cd $(ECO_VIEWS) && ls -l $(DESIGN_NAME)* sensor > contents.txt

# Read the views back as for release 1.0, with the flat side on the same signed-off
# parasitics, and hold both sides to the sign-off's own timing
ECO_VIEW_TIMING = $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/view_timing.tcl VIEWS_DIR=$(ECO_VIEWS) \
  VIEW_TIMING_SDC=$(PROJECT_DIR)/constraints/func.sdc OPENROAD_EXE=$(shell command -v openroad)

eco-check-views: $(ECO_VIEWS)/contents.txt scripts/check_lef.py scripts/view_timing.tcl eco/compare_views.py
	python3 scripts/check_lef.py --lef $(ECO_VIEWS)/$(DESIGN_NAME).lef --def $(ECO_VIEWS)/$(DESIGN_NAME).def
	rm -rf $(ECO_VIEW_CHECK)
	for corner in slow fast; do \
	  for side in flat top; do \
	    $(ECO_VIEW_TIMING) CORNERS=$$corner VIEW_TIMING_SIDE=$$side RUN_LOG_NAME_STEM=eco_check_$${side}_$$corner \
	      VIEW_TIMING_FILE=$(ECO_VIEW_CHECK)/$${side}_$$corner.tsv || exit 1; \
	  done; \
	done
	python3 eco/compare_views.py --views $(ECO_VIEWS) --timing $(ECO_VIEW_CHECK) --signoff $(ECO_SIGNOFF) \
	  --table $(ECO_VIEW_CHECK)/comparison.rst

# Show the comparison failing on its bad case
eco-check-views-self-test:
	python3 eco/compare_views.py --self-test

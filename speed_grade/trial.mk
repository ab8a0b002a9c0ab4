# Speed grade trial

ifndef SPEED_TRIAL_LOADED
SPEED_TRIAL_LOADED := 1

# Release 1.1's patched sources through the stock flow, in a build of their own,
# with the constraints written at the speed grade's core period. The flow runs from
# a root whose entries link to this checkout but for constraints/, which holds the
# written copies, so that every script and recipe that names constraints/ under the
# project reads them. The SDC variables name the same copies once more.
SPEED_TRIAL_CORE_PS ?= 909
SPEED_TRIAL_DIR ?= $(PROJECT_DIR)/build/speed_trial
SPEED_TRIAL_BUILD = $(SPEED_TRIAL_DIR)/flow
SPEED_TRIAL_ROOT = $(SPEED_TRIAL_DIR)/root
SPEED_TRIAL_SDC = $(SPEED_TRIAL_ROOT)/constraints
SPEED_TRIAL_SRC = $(SPEED_TRIAL_BUILD)/eco/src
SPEED_TRIAL_MARK = $(SPEED_TRIAL_BUILD)/.speed_trial

# Stages to reach: place, cts and grt, in that order
SPEED_TRIAL_STAGES ?= place cts grt

SPEED_TRIAL_VARS = PROJECT_DIR=$(SPEED_TRIAL_ROOT) BUILD_DIR=$(SPEED_TRIAL_BUILD) NUM_CORES=$(NUM_CORES) \
  DESIGN_FILES="$(addprefix $(SPEED_TRIAL_SRC)/,$(DESIGN_FILES))" \
  FLOW_SDC=$(SPEED_TRIAL_SDC)/flow.sdc SYNTH_SDC=$(SPEED_TRIAL_SDC)/func.sdc \
  CTS_SDC=$(SPEED_TRIAL_SDC)/layout.sdc ROUTE_ECO_SDC=$(SPEED_TRIAL_SDC)/layout.sdc

SPEED_TRIAL_MAKE = $(MAKE) --no-print-directory -f Makefile -f speed_grade/trial.mk

# Reports of each stage: the flow's own, the survey by unit in each mode and the Vt count
speed_trial_reports = $(foreach kind,.txt _survey.txt _shift_survey.txt _vt.txt,$(SPEED_TRIAL_BUILD)/reports/$(1)$(kind))
SPEED_TRIAL_REPORTS = $(if $(filter place,$(SPEED_TRIAL_STAGES)),$(call speed_trial_reports,3_place)) \
  $(if $(filter cts,$(SPEED_TRIAL_STAGES)),$(call speed_trial_reports,4_cts)) \
  $(if $(filter grt,$(SPEED_TRIAL_STAGES)),$(call speed_trial_reports,5_grt))

.PHONY: speed-trial speed-trial-prepare speed-trial-settings

speed-trial: speed-trial-prepare
	$(SPEED_TRIAL_MAKE) $(SPEED_TRIAL_VARS) $(SPEED_TRIAL_REPORTS)
	grep -H "^Elapsed time" $(SPEED_TRIAL_BUILD)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/*.log \
	  | sed 's#^.*/##' > $(SPEED_TRIAL_BUILD)/reports/stage_times.txt
	@echo "speed trial: reports in $(SPEED_TRIAL_BUILD)/reports"

# Refuse a folder that holds another build, then write the patched sources, the
# constraints and the root
speed-trial-prepare:
	@if [ -d $(SPEED_TRIAL_BUILD) ] && [ -n "$$(ls -A $(SPEED_TRIAL_BUILD))" ] && [ ! -e $(SPEED_TRIAL_MARK) ]; then \
	  echo "speed trial: $(SPEED_TRIAL_BUILD) holds another build"; exit 1; fi
	mkdir -p $(SPEED_TRIAL_BUILD)
	touch $(SPEED_TRIAL_MARK)
	$(MAKE) --no-print-directory -f Makefile BUILD_DIR=$(SPEED_TRIAL_BUILD) eco-sources
	rm -rf $(SPEED_TRIAL_ROOT)
	mkdir -p $(SPEED_TRIAL_ROOT)
	for entry in $(filter-out %/build %/constraints,$(wildcard $(PROJECT_DIR)/*)); do \
	  ln -s $$entry $(SPEED_TRIAL_ROOT)/; done
	python3 speed_grade/write_constraints.py --core-ps $(SPEED_TRIAL_CORE_PS) --out $(SPEED_TRIAL_SDC)
	$(SPEED_TRIAL_MAKE) speed-trial-settings

# Compare the trial's settings with those of release 1.1's build. The constraints may
# differ only in the clock periods and the sensor bound, and the flow's variables only
# where they name the build, the root, the constraints or the patched sources. The
# release's side is read with a scratch build folder, because reading the Makefile
# writes stage stamps into the build folder that it is given.
SPEED_TRIAL_SETTINGS = $(SPEED_TRIAL_DIR)/settings
SPEED_TRIAL_RELEASE_BUILD = $(SPEED_TRIAL_SETTINGS)/release_build

speed-trial-settings:
	rm -rf $(SPEED_TRIAL_SETTINGS)
	mkdir -p $(SPEED_TRIAL_SETTINGS)
	$(SPEED_TRIAL_MAKE) speed-trial-variables SPEED_TRIAL_VARIABLES=$(SPEED_TRIAL_SETTINGS)/release.txt \
	  BUILD_DIR=$(SPEED_TRIAL_RELEASE_BUILD) \
	  DESIGN_FILES="$(addprefix $(SPEED_TRIAL_RELEASE_BUILD)/eco/src/,$(DESIGN_FILES))"
	$(SPEED_TRIAL_MAKE) speed-trial-variables SPEED_TRIAL_VARIABLES=$(SPEED_TRIAL_SETTINGS)/trial.txt \
	  $(SPEED_TRIAL_VARS)
	python3 speed_grade/compare_settings.py --release $(SPEED_TRIAL_SETTINGS)/release.txt \
	  --trial $(SPEED_TRIAL_SETTINGS)/trial.txt --project $(PROJECT_DIR) --trial-root $(SPEED_TRIAL_ROOT) \
	  --release-build $(SPEED_TRIAL_RELEASE_BUILD) --trial-build $(SPEED_TRIAL_BUILD) \
	  --release-sdc $(PROJECT_DIR)/constraints --trial-sdc $(SPEED_TRIAL_SDC) --core-ps $(SPEED_TRIAL_CORE_PS) \
	  --out $(SPEED_TRIAL_SETTINGS)/comparison.txt

# Every variable that the makefiles set, as this call sees it, expanded. Functions
# are left out, because expanding one without its arguments can run its commands.
.PHONY: speed-trial-variables

speed-trial-variables:
	@test -n "$(SPEED_TRIAL_VARIABLES)"
	$(file >$(SPEED_TRIAL_VARIABLES),$(foreach name,$(sort $(.VARIABLES)), \
	  $(if $(and $(filter file command line override,$(origin $(name))),$(if $(findstring $$(1),$(value $(name))),,1)), \
	    $(name)=$(subst $(newline), ,$($(name)))$(newline))))
	@echo "speed trial: variables written to $(SPEED_TRIAL_VARIABLES)"

define newline


endef

# Stage report at placement after its repair, beside the Makefile's reports of the
# clock tree and global route
$(BUILD_DIR)/reports/3_place.txt: $(RESULTS)/3_place.odb $(REPORT_SCRIPTS)
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=3_report REPORT_DATABASE=3_place.odb STAGE_REPORT_FILE=$@

# Failing ends by unit and interface, and each unit's worst paths. Setup ends up to
# the margin in ps are listed too, because routing and extraction can still take that.
SPEED_TRIAL_MARGIN ?= 30
UNIT_REPORT = $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/speed_grade/unit_report.tcl SURVEY_SDC=$(PROJECT_DIR)/constraints/func.sdc

$(BUILD_DIR)/reports/%_survey.txt: $(BUILD_DIR)/reports/%.txt speed_grade/unit_report.tcl
	$(UNIT_REPORT) RUN_LOG_NAME_STEM=$*_survey SURVEY_DATABASE=$(RESULTS)/$(patsubst 5_grt,5_1_grt,$*).odb \
	  SURVEY_FILE=$@ SURVEY_MARGIN=$(SPEED_TRIAL_MARGIN)

$(BUILD_DIR)/reports/%_shift_survey.txt: $(BUILD_DIR)/reports/%.txt speed_grade/unit_report.tcl
	$(UNIT_REPORT) RUN_LOG_NAME_STEM=$*_shift_survey SURVEY_DATABASE=$(RESULTS)/$(patsubst 5_grt,5_1_grt,$*).odb \
	  SURVEY_FILE=$@ SURVEY_SDC=$(PROJECT_DIR)/constraints/shift.sdc

# SLVT share of a stage's netlist. A share over the limit is a result of the trial
# and does not stop it, but a count that can't be made does.
$(BUILD_DIR)/reports/%_vt.txt: $(BUILD_DIR)/reports/%.txt flow/write_netlist.tcl scripts/vt_share.py
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=$*_netlist \
	  NETLIST_DATABASE=$(patsubst 5_grt,5_1_grt,$*).odb NETLIST_FILE=$(BUILD_DIR)/reports/$*.v
	python3 scripts/vt_share.py $(BUILD_DIR)/reports/$*.v | tee $@.partial || true
	grep -Eq "SLVT share [0-9.]+%" $@.partial
	mv $@.partial $@

# The same reports on release 1.0's stages at its own clocks, for comparison. Point
# SPEED_TRIAL_REFERENCE at the build folder of 1.0, whose databases are copied and
# only read. Its survey lists the setup ends that the shorter period would fail.
SPEED_TRIAL_REFERENCE ?= $(PROJECT_DIR)/build/flow
SPEED_TRIAL_REFERENCE_DIR = $(SPEED_TRIAL_DIR)/reference
SPEED_TRIAL_STAGE_PATH = $(PLATFORM)/$(DESIGN_NICKNAME)/base
SPEED_TRIAL_REFERENCE_RUN = BUILD_DIR=$(SPEED_TRIAL_REFERENCE_DIR)
SPEED_TRIAL_REFERENCE_MARGIN = $(shell echo $$((1000 - $(SPEED_TRIAL_CORE_PS))))

.PHONY: speed-trial-reference

speed-trial-reference:
	rm -rf $(SPEED_TRIAL_REFERENCE_DIR)
	mkdir -p $(foreach folder,results logs reports,$(SPEED_TRIAL_REFERENCE_DIR)/$(folder)/$(SPEED_TRIAL_STAGE_PATH))
	cp -r $(SPEED_TRIAL_REFERENCE)/reports/$(SPEED_TRIAL_STAGE_PATH)/. $(SPEED_TRIAL_REFERENCE_DIR)/reports/$(SPEED_TRIAL_STAGE_PATH)
	cp $(SPEED_TRIAL_REFERENCE)/logs/$(SPEED_TRIAL_STAGE_PATH)/5_1_grt.log $(SPEED_TRIAL_REFERENCE_DIR)/logs/$(SPEED_TRIAL_STAGE_PATH)
	cp $(addprefix $(SPEED_TRIAL_REFERENCE)/results/$(SPEED_TRIAL_STAGE_PATH)/,3_place.odb 4_cts.odb 5_1_grt.odb route.guide) \
	  $(SPEED_TRIAL_REFERENCE_DIR)/results/$(SPEED_TRIAL_STAGE_PATH)
	for stage in 3_place:3_place 4_cts:4_cts 5_grt:5_1_grt; do \
	  name=$${stage%%:*}; database=$${stage##*:}.odb; \
	  $(STAGE_REPORT) $(SPEED_TRIAL_REFERENCE_RUN) RUN_LOG_NAME_STEM=$${name}_report REPORT_DATABASE=$$database \
	    STAGE_REPORT_FILE=$(SPEED_TRIAL_REFERENCE_DIR)/$$name.txt || exit 1; \
	  $(UNIT_REPORT) $(SPEED_TRIAL_REFERENCE_RUN) RUN_LOG_NAME_STEM=$${name}_survey \
	    SURVEY_DATABASE=$(SPEED_TRIAL_REFERENCE_DIR)/results/$(SPEED_TRIAL_STAGE_PATH)/$$database \
	    SURVEY_FILE=$(SPEED_TRIAL_REFERENCE_DIR)/$${name}_survey.txt SURVEY_MARGIN=$(SPEED_TRIAL_REFERENCE_MARGIN) || exit 1; \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_netlist.tcl $(SPEED_TRIAL_REFERENCE_RUN) \
	    RUN_LOG_NAME_STEM=$${name}_netlist NETLIST_DATABASE=$$database NETLIST_FILE=$(SPEED_TRIAL_REFERENCE_DIR)/$$name.v || exit 1; \
	  python3 scripts/vt_share.py $(SPEED_TRIAL_REFERENCE_DIR)/$$name.v | tee $(SPEED_TRIAL_REFERENCE_DIR)/$${name}_vt.txt; \
	  grep -Eq "SLVT share [0-9.]+%" $(SPEED_TRIAL_REFERENCE_DIR)/$${name}_vt.txt || exit 1; \
	done

endif

# Speed grade timing survey

# A routed layout, the folder of its parasitics by corner (SS.spef, FF.spef) and
# the output folder. SURVEY_REFERENCE_DIR may name a sign-off timing folder
# (MODE/CORNER/effective.sdc), whose reference registers the port budgets then use.
SURVEY_LAYOUT ?= $(RESULTS)/6_final.odb
SURVEY_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
SURVEY_OUT_DIR ?= $(PROJECT_DIR)/build/survey/base_909
SURVEY_CORE_PS ?= 909
SURVEY_REFERENCE_DIR ?=
SURVEY_THREADS ?= 2
SURVEY_LIBERTY = $(PROJECT_DIR)/build/survey/liberty

.PHONY: speed-survey speed-survey-self-test

# Clock gates without the condition on their clock arc. With SE or ENA held at 1,
# the timer passes no clock edge through the conditional arc, and the registers
# behind the gate would go untimed in shift mode.
CLOCK_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";
SURVEY_SEQUENTIAL = $(foreach vt,$(ASAP7_USE_VT),$(foreach corner,SS FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(SURVEY_LIBERTY)/asap7sc7p5t_SEQ_%.lib: $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	mkdir -p $(dir $@)
	test $$(grep -c '$(CLOCK_GATE_CONDITION)' $<) -gt 0 || { echo "survey: no clock gate condition in $<"; exit 1; }
	grep -v '$(CLOCK_GATE_CONDITION)' $< > $@

survey_libs = $(foreach file,$(1),$(if $(findstring _SEQ_,$(file)),$(SURVEY_LIBERTY)/$(notdir $(file)),$(file)))

SURVEY_RUN = $(PLACE_ROUTE) -no_init -no_splash -threads $(SURVEY_THREADS) -exit $(PROJECT_DIR)/speed_grade/survey.tcl

# One session a corner and mode, the two corners of a mode side by side
speed-survey: $(addprefix $(SURVEY_LIBERTY)/,$(SURVEY_SEQUENTIAL))
	@test -s $(SURVEY_LAYOUT) || { echo "survey: no layout $(SURVEY_LAYOUT)"; exit 1; }
	rm -rf $(SURVEY_OUT_DIR)
	python3 speed_grade/write_constraints.py --core-ps $(SURVEY_CORE_PS) --out $(SURVEY_OUT_DIR)/constraints
	for mode in func shift; do \
	  sessions=""; \
	  for corner in SS FF; do \
	    libs="$(call survey_libs,$(SLOW_LIB_FILES))"; \
	    if [ $$corner = FF ]; then libs="$(call survey_libs,$(FAST_LIB_FILES))"; fi; \
	    reference=""; \
	    if [ -n "$(SURVEY_REFERENCE_DIR)" ]; then reference=$(SURVEY_REFERENCE_DIR)/$$mode/$$corner/effective.sdc; fi; \
	    mkdir -p $(SURVEY_OUT_DIR)/$${mode}_$$corner; \
	    SURVEY_LABEL="$(SURVEY_LAYOUT) at $(SURVEY_CORE_PS) ps, $$mode, $$corner" \
	    SURVEY_LIBS="$$libs" SURVEY_DATABASE=$(SURVEY_LAYOUT) SURVEY_SPEF=$(SURVEY_SPEF_DIR)/$$corner.spef \
	    SURVEY_SDC=$(SURVEY_OUT_DIR)/constraints/$$mode.sdc SURVEY_REFERENCE_SDC=$$reference \
	    SURVEY_OUT=$(SURVEY_OUT_DIR)/$${mode}_$$corner \
	      $(SURVEY_RUN) > $(SURVEY_OUT_DIR)/$${mode}_$$corner/survey.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	  failed=""; \
	  for session in $$sessions; do wait $$session || failed=1; done; \
	  tail -n 4 $(SURVEY_OUT_DIR)/$${mode}_*/survey.log; \
	  if [ -n "$$failed" ]; then echo "survey: a $$mode session failed, see $(SURVEY_OUT_DIR)/$${mode}_*/survey.log"; exit 1; fi; \
	done
	python3 speed_grade/survey_groups.py $(SURVEY_OUT_DIR)

# Show a session failing on parasitics that do not exist and the tables failing on
# a truncated endpoint table
SURVEY_SELF_TEST = $(PROJECT_DIR)/build/survey/self_test

speed-survey-self-test: $(addprefix $(SURVEY_LIBERTY)/,$(SURVEY_SEQUENTIAL))
	rm -rf $(SURVEY_SELF_TEST)
	python3 speed_grade/write_constraints.py --core-ps $(SURVEY_CORE_PS) --out $(SURVEY_SELF_TEST)/constraints
	if SURVEY_LABEL="self-test" SURVEY_LIBS="$(call survey_libs,$(SLOW_LIB_FILES))" SURVEY_DATABASE=$(SURVEY_LAYOUT) \
	  SURVEY_SPEF=$(SURVEY_SELF_TEST)/missing.spef SURVEY_SDC=$(SURVEY_SELF_TEST)/constraints/func.sdc \
	  SURVEY_OUT=$(SURVEY_SELF_TEST)/func_SS $(SURVEY_RUN) > $(SURVEY_SELF_TEST)/survey.log 2>&1; then \
	  echo "survey: self-test FAIL: a session without parasitics passed"; exit 1; \
	elif ! grep -q missing.spef $(SURVEY_SELF_TEST)/survey.log; then \
	  echo "survey: self-test FAIL: the session failed for another reason, see $(SURVEY_SELF_TEST)/survey.log"; exit 1; \
	else echo "survey: self-test PASS: a session without parasitics fails"; fi
	python3 speed_grade/survey_groups.py --self-test

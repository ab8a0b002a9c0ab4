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

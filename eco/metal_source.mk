# Patched copy of the RTL, bench, model and documents for the metal-only change
# (specification, Release 1.1). Included at the end of the Makefile.

METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCH := eco/metal_change.patch

# What the patch touches, and the four-state script, which runs on the tree that holds it
METAL_FILES := $(sort $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' ! -name '*.pyc') \
               doc/interface.rst doc/specification.rst scripts/design_json.py tools/four_state.sh)

.PHONY: metal-source metal-model-test metal-unit-test metal-four-state metal-function-check

# patch fails on any hunk that does not apply exactly, so a stale patch stops here.
metal-source: FORCE
	@[ -f $(METAL_SRC)/design.json ] || rm -f $(METAL_DIR)/source.hash
	@$(STAGE) $(METAL_DIR)/source "$(METAL_PATCH) $(METAL_FILES)" "" \
	 $(SHELL) -ec 'rm -rf $(METAL_SRC); mkdir -p $(METAL_SRC); \
	 cp --parents $(METAL_FILES) $(METAL_SRC); \
	 patch -d $(METAL_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(METAL_PATCH); \
	 python3 $(METAL_SRC)/scripts/design_json.py --source $(METAL_SRC)'

# The copy's own tests, each on the tree it sits in
metal-model-test: metal-source
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(METAL_SRC)/tests/model

metal-unit-test: metal-source
	@for bench in $(METAL_SRC)/tests/unit/*.sh; do \
	    log=$(METAL_DIR)/unit_$$(basename $$bench .sh).log; echo "$$bench"; \
	    bash $$bench > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; tail -n 1 $$log; \
	done

metal-four-state: metal-source
	bash $(METAL_SRC)/tools/four_state.sh

metal-function-check: metal-source
	signoff run signoff/colorado_fei_metal.toml -j 8 --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff/metal_function

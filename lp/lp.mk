# Low-power derivative colorado_fei_lp (specification, Release 1.2). Included at the end
# of the Makefile. Its RTL is rtl/ with lp/rtl.patch applied, in a copy that make
# writes; rtl/ itself is never changed.

LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := lp/rtl.patch
LP_FILES := $(sort $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' ! -name '*.pyc') \
            doc/interface.rst doc/specification.rst scripts/design_json.py tools/four_state.sh)
LP_SIGNOFF := signoff run signoff/colorado_fei_lp.toml -j 8

.PHONY: lp-source lp-model-test lp-unit-test lp-four-state lp-function-check

# patch fails on any hunk that does not apply exactly, so a stale patch stops here.
lp-source: FORCE
	@[ -f $(LP_SRC)/design.json ] || rm -f $(LP_DIR)/source.hash
	@mkdir -p $(LP_DIR)
	@$(STAGE) $(LP_DIR)/source "$(LP_PATCH) $(LP_FILES)" "" \
	 $(SHELL) -ec 'rm -rf $(LP_SRC); mkdir -p $(LP_SRC); \
	 cp --parents $(LP_FILES) $(LP_SRC); \
	 patch -d $(LP_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(LP_PATCH); \
	 python3 $(LP_SRC)/scripts/design_json.py --source $(LP_SRC)'

# The copy's unit benches, each on the tree it sits in
lp-unit-test: lp-source
	@for bench in $(LP_SRC)/tests/unit/*.sh; do \
	    log=$(LP_DIR)/unit_$$(basename $$bench .sh).log; echo "$$bench"; \
	    bash $$bench > $$log 2>&1 || \
	        { tail -n 20 $$log; exit 1; }; tail -n 1 $$log; \
	done

lp-four-state: lp-source
	bash $(LP_SRC)/tools/four_state.sh

lp-function-check: lp-source
	$(LP_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/lp_function

# Layout on the updated kit
# The derivative's flow is the frozen flow's, run by a second make in its own build folder
# with the derivative's RTL, the kit update's layer RC and extraction rules for every
# stage, and the cell Liberty with the banned cells marked dont_use, which synthesis and
# every repair then leave alone. The spare clusters go in after placement, ahead of the
# clock tree, so that their flops become sinks of the tree.
LP_LIB_DIR := $(LP_DIR)/lib
LP_LIB_SLOW := $(LP_LIB_DIR)/$(notdir $(LIB_SLOW))
LP_LIB_FAST := $(LP_LIB_DIR)/$(notdir $(LIB_FAST))

.PHONY: lp-lib
lp-lib: $(LP_LIB_DIR)/lib.hash
$(LP_LIB_DIR)/lib.hash: $(KIT_UPDATE_DIR)/trace.txt FORCE
	@$(STAGE) $(LP_LIB_DIR)/lib "scripts/lib_dont_use.py $(KIT_UPDATE_DIR)/dont_use.txt $(LIB_SLOW) $(LIB_FAST)" "" \
	 $(SHELL) -ec 'python3 scripts/lib_dont_use.py $(LIB_SLOW) $(KIT_UPDATE_DIR)/dont_use.txt $(LP_LIB_SLOW); \
	 python3 scripts/lib_dont_use.py $(LIB_FAST) $(KIT_UPDATE_DIR)/dont_use.txt $(LP_LIB_FAST)'

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) RTL="$(sort $(wildcard $(LP_SRC)/rtl/*.sv))" \
          LIB_SLOW=$(LP_LIB_SLOW) LIB_FAST=$(LP_LIB_FAST) \
          KIT_RC_DIR=$(KIT_UPDATE_DIR) KIT_RC_SOURCE=kit_update KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
          SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(shell cat $(KIT_UPDATE_DIR)/dont_use.txt)" \
          PLACED_STAGE=spares

# Any stage of the flow on the derivative: make lp-synth, lp-detail_place, lp-finish ...
lp-%: lp-source lp-lib FORCE
	@$(LP_MAKE) $*

# Spare clusters, placed with the design before the clock tree
SPARE_STRIP_PITCH := 260
LP_SPARE_SETTINGS := $(SPARE_SETTINGS) SPARE_STRIP_PITCH

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/detail_place.odb FORCE
	@$(STAGE) $(FLOW_DIR)/spares "$< lp/spares.tcl eco/spares.tcl eco/banned_cells.tcl $(FLOW_COMMON)" \
	 "$(KIT_SETTINGS) $(LP_SPARE_SETTINGS)" $(RUN_PNR) lp/spares.tcl

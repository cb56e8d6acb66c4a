# Low-power derivative colorado_fei_lp (specification, Release 1.2). Included at the end
# of the Makefile. Its RTL is rtl/ with lp/rtl.patch applied, in a copy that make
# writes; rtl/ itself is never changed.

LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := lp/rtl.patch
LP_FILES := $(sort $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' ! -name '*.pyc') \
            doc/interface.rst doc/specification.rst scripts/design_json.py tools/four_state.sh)
LP_SIGNOFF = $(subst colorado_fei.toml,colorado_fei_lp.toml,$(SIGNOFF))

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

# Placement reads the platform's layer and wire RC with the capacitance on Metal1 to Metal5
# scaled as the kit update's slow rules scale it (x 1.12 for the corner, x 1.15 for the
# update), so that the stages before the clock tree see the raised capacitance too.
LP_PLACE_RC := $(LP_LIB_DIR)/place_rc.tcl
LP_PLACE_FACTOR := $(shell echo "$(subst slow=,,$(filter slow=%,$(RC_CORNERS))) * $(KIT_UPDATE_FACTOR)" | bc -l)

$(LP_LIB_DIR)/place_rc.hash: $(PLATFORM_DIR)/setRC.tcl FORCE
	@mkdir -p $(LP_LIB_DIR)
	@$(STAGE) $(LP_LIB_DIR)/place_rc "$(PLATFORM_DIR)/setRC.tcl" "LP_PLACE_FACTOR" \
	 $(SHELL) -ec 'awk -v factor=$(LP_PLACE_FACTOR) -f lp/place_rc.awk $(PLATFORM_DIR)/setRC.tcl > $(LP_PLACE_RC); \
	 [ $$(grep -c "^set_.*-capacitance" $(LP_PLACE_RC)) -eq 7 ]'

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) RTL="$(sort $(wildcard $(LP_SRC)/rtl/*.sv))" \
          PLACE_RC=$(LP_PLACE_RC) \
          LIB_SLOW=$(LP_LIB_SLOW) LIB_FAST=$(LP_LIB_FAST) \
          KIT_RC_DIR=$(KIT_UPDATE_DIR) KIT_RC_SOURCE=kit_update KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
          SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(shell cat $(KIT_UPDATE_DIR)/dont_use.txt)" \
          PLACED_STAGE=spares \
          PINS_SCRIPT=lp/pins.tcl PINS_REFERENCE=$(FLOW_DIR)/pins.def EQUIV_RUN=lp

# Any stage of the flow on the derivative: make lp-synth, lp-detail_place, lp-finish ...
lp-%: lp-source lp-lib $(LP_LIB_DIR)/place_rc.hash $(FLOW_DIR)/pins.odb FORCE
	@$(LP_MAKE) $*

# Spare clusters, placed with the design before the clock tree
# and at the outer end of each channel that opens onto the strip beside an SRAM column:
# the receive pin and back channels on the west, the send pin channels on the east (name,
# lower and upper SRAM)
export SPARE_STRIP_PAIRS := rx45w u_slots.u_rx5.u_macro u_slots.u_rx4.u_macro \
                            rx34w u_slots.u_rx4.u_macro u_slots.u_rx3.u_macro \
                            rx12w u_slots.u_rx2.u_macro u_slots.u_rx1.u_macro \
                            rx01w u_slots.u_rx1.u_macro u_slots.u_rx0.u_macro \
                            tx23e u_slots.u_tx3.u_macro u_slots.u_tx2.u_macro \
                            tx01e u_slots.u_tx1.u_macro u_slots.u_tx0.u_macro
LP_SPARE_SETTINGS := $(SPARE_SETTINGS) SPARE_STRIP_PAIRS

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/detail_place.odb FORCE
	@$(STAGE) $(FLOW_DIR)/spares "$< lp/spares.tcl eco/spares.tcl eco/banned_cells.tcl $(FLOW_COMMON)" \
	 "$(KIT_SETTINGS) $(LP_SPARE_SETTINGS)" $(RUN_PNR) lp/spares.tcl

# Checks of the derivative's layout
LP_ROUTE := $(LP_DIR)/route
LP_FLOW := $(LP_DIR)/flow

.PHONY: lp-check-final test-lp-check-spares lp-check-banned lp-four-state-netlist lp-power-sources \
        lp-same-floorplan lp-layout-check

# Scan targets and outline, with the spare flops held to their clocks and reset
lp-check-final: lp-finish
	CHECK_STAGE=final CHECK_DEF=$(LP_ROUTE)/final.def CHECK_ORDER=$(LP_FLOW)/scan_chains.order \
	    CHECK_SPARE_CLOCKS="$(SPARE_CFG_CLUSTERS)" $(CHECK) scripts/check_floorplan.tcl

# The spare rule must fail on a copy with a spare flop on a leaf behind a column gate
test-lp-check-spares: lp-finish
	@if CHECK_STAGE=final CHECK_DEF=$(LP_ROUTE)/final.def CHECK_ORDER=$(LP_FLOW)/scan_chains.order \
	    CHECK_SPARE_CLOCKS="$(SPARE_CFG_CLUSTERS)" CHECK_EDIT=tests/cases/check_floorplan_bad_lp_spare.tcl \
	    $(CHECK) scripts/check_floorplan.tcl > $(LP_ROUTE)/check_bad_spare.log 2>&1; then \
	    echo "floorplan check passed a spare flop behind a clock gate"; exit 1; \
	fi
	@grep '^FAIL' $(LP_ROUTE)/check_bad_spare.log
	@grep -q '^FAIL  1 spare flops off an ungated leaf .*spare_2_3_sdfrbp_0 behind the clock gate g_engine' \
	    $(LP_ROUTE)/check_bad_spare.log || { echo "the spare flop did not fail on its gated leaf"; exit 1; }

lp-check-banned: lp-finish
	python3 scripts/check_banned.py $(KIT_UPDATE_DIR)/dont_use.txt $(LP_ROUTE)/final.v

# Four-state reset run of the final netlist, every spare output included
lp-four-state-netlist: lp-finish
	bash tools/four_state_netlist.sh $(LP_ROUTE)/final.v

# The derivative keeps colorado_fei's feed points, macro places and power grid.
lp-power-sources: lp-finish
	@python3 scripts/power_sources.py $(LP_ROUTE)/final.def $(LP_ROUTE)/power_sources.toml
	@cmp -s $(LP_ROUTE)/power_sources.toml signoff/power_sources.toml || \
	    { echo "signoff/power_sources.toml is not that of $(LP_ROUTE)/final.def"; exit 1; }

lp-same-floorplan: lp-finish $(ROUTE_DIR)/final.odb
	python3 scripts/same_floorplan.py $(ROUTE_DIR)/final.def $(LP_ROUTE)/final.def

LP_LAYOUT_CHECKS := $(LAYOUT_CHECKS),frozen
lp-layout-check: lp-gds
	$(LP_SIGNOFF) --only $(LP_LAYOUT_CHECKS) --out $(BUILD)/signoff/lp_layout

# Spare cells: counts, reach, and each spare flop's leaf and arrival
.PHONY: lp-spare-report
lp-spare-report: lp-finish
	@FLOW_OUT=$(LP_ROUTE) KIT_RC_DIR=$(KIT_UPDATE_DIR) LIB_SLOW=$(LP_LIB_SLOW) LIB_FAST=$(LP_LIB_FAST) \
	 SPARE_REPORT=$(LP_ROUTE)/reports/spares.rpt SPARE_NETS= \
	 $(RUN_PNR) scripts/spare_report.tcl > $(LP_ROUTE)/spare_report.log 2>&1 || \
	    { tail -n 20 $(LP_ROUTE)/spare_report.log; exit 1; }
	@cat $(LP_ROUTE)/reports/spares.rpt

# The derivative's whole sign-off, after the released databases' (make signoff)
.PHONY: lp-signoff
lp-signoff: lp-gds lp-final-timing lp-check-floorplan lp-check-final lp-check-banned lp-power-sources \
            lp-same-floorplan lp-four-state lp-four-state-netlist lp-scan-shift lp-equivalence
	$(LP_SIGNOFF) --out $(BUILD)/signoff/lp_full

# Power by unit and by kind from a sign-off run's per-instance table and activity, for
# colorado_fei_eco (before) and the derivative (after). The check must fail on a cut row,
# a wrong total and a cut activity line.
.PHONY: power-report-eco power-report-lp test-power-report
POWER_RUN_ECO ?= $(BUILD)/signoff/eco_full
POWER_RUN_LP ?= $(BUILD)/signoff/lp_full

power-report-eco:
	python3 scripts/power_report.py $(POWER_RUN_ECO) $(ECO_DIR)/final.v --out $(POWER_RUN_ECO)/power_by_unit.rst

power-report-lp:
	python3 scripts/power_report.py $(POWER_RUN_LP) $(LP_ROUTE)/final.v --out $(POWER_RUN_LP)/power_by_unit.rst

test-power-report:
	TMPDIR=$(CURDIR)/$(BUILD) bash tests/cases/power_report_bad.sh $(POWER_RUN_LP) $(LP_ROUTE)/final.v
include lp/gates.mk

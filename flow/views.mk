# Hand-off views of the routed databases for chip integration, into build/views/NAME.
# Included at the end of the Makefile, whose paths, stage runner and settings it uses.

VIEWS_ROOT := $(BUILD)/views
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := $(FLOW_MODES)

# Databases
# frozen is the committed flow's routed layout. eco is the kit-update ECO on it, which
# extracts with the updated kit's rules, and metal the metal-only change on eco's layout.
VIEWS_DATABASE_frozen ?= $(ROUTE_DIR)
VIEWS_RULES_frozen ?= $(KIT_RC_DIR)
VIEWS_DATABASE_eco ?= $(BUILD)/eco
VIEWS_RULES_eco ?= $(BUILD)/kit_update
VIEWS_DATABASE_metal ?= $(BUILD)/metal
VIEWS_RULES_metal ?= $(BUILD)/kit_update
VIEWS_DATABASE_lp ?= $(BUILD)/lp/route
VIEWS_RULES_lp ?= $(BUILD)/kit_update
# A database whose folder has no final.odb yet is left out unless VIEWS names it.
VIEWS ?= $(foreach name,frozen eco metal lp,$(if $(wildcard $(VIEWS_DATABASE_$(name))/final.odb),$(name)))

# Typical corner, for the views only, from the same folders as the slow corner's Liberty
export LIB_TYP := $(subst slow_1p08V_125C,typ_1p20V_25C,$(LIB_SLOW))
export MACRO_LIBS_TYP := $(subst slow_1p08V_125C,typ_1p20V_25C,$(MACRO_LIBS_SLOW))

VIEWS_KIT_SETTINGS := $(ROUTE_KIT_SETTINGS) LIB_TYP MACRO_LIBS_TYP VIEWS_STEP VIEWS_CORNER VIEWS_MODE
VIEWS_COMMON := flow/views.tcl $(SDC) tools/tools.mk

# Scan chain order
# The order that counts is the database's own, traced from its DEF by SCAN_ORDER_SCRIPT
# (ORDER_DEF in, ORDER_FILE out). Set empty, the stitcher's report stands in, which
# names only each chain's last flop at stitching.
SCAN_ORDER_SCRIPT ?= scripts/scan_order.tcl
SCAN_REPORT ?= $(FLOW_DIR)/scan_chains.rpt

VIEWS_CHECK_OPTIONS = --design $(DESIGN_NAME) --corners "$(VIEWS_CORNERS)" --modes "$(VIEWS_MODES)" \
                      --rc "$(RC_CORNERS)" --scan-chains "$(SCAN_CHAINS)"

.PHONY: views clock-report check-views test-views

views: $(foreach name,$(VIEWS),views-$(name))
clock-report: $(foreach name,$(VIEWS),clock-report-$(name))
check-views: $(foreach name,$(VIEWS),check-views-$(name))

# Timing model of database $(1) in mode $(2) at corner $(3)
define VIEWS_MODEL
$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_$(2)_$(3).lib: $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_$(3).spef FORCE
	@VIEWS_STEP=model VIEWS_CORNER=$(3) VIEWS_MODE=$(2) VIEWS_DATABASE=$(VIEWS_DATABASE_$(1)) \
	 VIEWS_OUT=$(VIEWS_ROOT)/$(1) \
	 $(STAGE) $(VIEWS_ROOT)/$(1)/log/model_$(2)_$(3) \
	 "$(VIEWS_DATABASE_$(1))/final.odb $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_$(3).spef $(VIEWS_COMMON)" \
	 "$(VIEWS_KIT_SETTINGS)" $(RUN_PNR) flow/views.tcl
endef

# The views of database $(1)
define VIEWS_OF
.PHONY: views-$(1) clock-report-$(1) check-views-$(1)

views-$(1): $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
            $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_$(mode)_$(corner).lib)) \
            $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME).lef $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME).gds \
            $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME).v $(VIEWS_ROOT)/$(1)/scan_chains.txt

# Extraction with each corner's rules
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_$(corner).spef): \
$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_%.spef: $(VIEWS_RULES_$(1))/trace.txt FORCE
	@mkdir -p $(VIEWS_ROOT)/$(1)/log
	@VIEWS_STEP=extract VIEWS_CORNER=$$* VIEWS_MODE= VIEWS_DATABASE=$(VIEWS_DATABASE_$(1)) \
	 VIEWS_OUT=$(VIEWS_ROOT)/$(1) VIEWS_RULES=$(VIEWS_RULES_$(1)) \
	 $(STAGE) $(VIEWS_ROOT)/$(1)/log/extract_$$* \
	 "$(VIEWS_DATABASE_$(1))/final.odb $(VIEWS_RULES_$(1))/$$*.rules flow/views.tcl tools/tools.mk" \
	 "$(VIEWS_KIT_SETTINGS)" $(RUN_PNR) flow/views.tcl

# Abstract and mode constraints, the latter against the slow corner's parasitics
$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME).lef: $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_slow.spef FORCE
	@VIEWS_STEP=abstract VIEWS_CORNER=slow VIEWS_MODE= VIEWS_DATABASE=$(VIEWS_DATABASE_$(1)) \
	 VIEWS_OUT=$(VIEWS_ROOT)/$(1) \
	 $(STAGE) $(VIEWS_ROOT)/$(1)/log/abstract \
	 "$(VIEWS_DATABASE_$(1))/final.odb $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_slow.spef $(VIEWS_COMMON)" \
	 "$(VIEWS_KIT_SETTINGS)" $(RUN_PNR) flow/views.tcl

$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME).gds: FORCE
	@mkdir -p $(VIEWS_ROOT)/$(1)/log
	@$(STAGE) $(VIEWS_ROOT)/$(1)/log/gds "$(VIEWS_DATABASE_$(1))/final.gds" "" \
	 cp $(VIEWS_DATABASE_$(1))/final.gds $$@

$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME).v: FORCE
	@mkdir -p $(VIEWS_ROOT)/$(1)/log
	@$(STAGE) $(VIEWS_ROOT)/$(1)/log/netlist "$(VIEWS_DATABASE_$(1))/final.v" "" \
	 cp $(VIEWS_DATABASE_$(1))/final.v $$@

$(VIEWS_ROOT)/$(1)/scan_chains.txt: FORCE
	@mkdir -p $(VIEWS_ROOT)/$(1)/log
	@ORDER_DEF=$(VIEWS_DATABASE_$(1))/final.def ORDER_FILE=$$@ $(STAGE) $(VIEWS_ROOT)/$(1)/log/scan \
	 "$(if $(SCAN_ORDER_SCRIPT),$(VIEWS_DATABASE_$(1))/final.def $(SCAN_ORDER_SCRIPT),$(SCAN_REPORT))" "" \
	 $(if $(SCAN_ORDER_SCRIPT),$(CHECK) $(SCAN_ORDER_SCRIPT),cp $(SCAN_REPORT) $$@)

# Clock arrival at the registers and the SRAMs, at the slow and the fast corner
clock-report-$(1): $(VIEWS_ROOT)/$(1)/clock_report.txt
$(VIEWS_ROOT)/$(1)/clock_report.txt: $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_slow.spef \
                                     $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_fast.spef FORCE
	@for corner in slow fast; do \
	    CLOCK_CORNER=$$$$corner VIEWS_DATABASE=$(VIEWS_DATABASE_$(1)) VIEWS_OUT=$(VIEWS_ROOT)/$(1) \
	    $(STAGE) $(VIEWS_ROOT)/$(1)/log/clock_$$$$corner \
	    "$(VIEWS_DATABASE_$(1))/final.odb $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_$$$${corner}.spef \
	     scripts/clock_report.tcl $(SDC) tools/tools.mk" \
	    "$(VIEWS_KIT_SETTINGS) CLOCK_CORNER SRAM_CLOCK_EARLY" $(RUN_PNR) scripts/clock_report.tcl || exit 1; \
	done
	@cat $(VIEWS_ROOT)/$(1)/clock_slow.txt $(VIEWS_ROOT)/$(1)/clock_fast.txt > $$@
	@cat $$@

check-views-$(1): views-$(1)
	python3 scripts/check_views.py $(VIEWS_ROOT)/$(1) $(VIEWS_DATABASE_$(1))/final.def \
	    $(VIEWS_CHECK_OPTIONS)
endef

$(foreach name,frozen eco metal lp,$(eval $(call VIEWS_OF,$(name))))
$(foreach name,frozen eco metal lp,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
    $(eval $(call VIEWS_MODEL,$(name),$(mode),$(corner))))))

# The check must fail on a copy of the frozen views with a pin and a corner taken out
test-views: views-frozen
	@rm -rf $(VIEWS_ROOT)/spoiled
	@bash tests/cases/views_bad.sh $(VIEWS_ROOT)/frozen $(VIEWS_ROOT)/spoiled $(DESIGN_NAME)
	@if python3 scripts/check_views.py $(VIEWS_ROOT)/spoiled $(VIEWS_DATABASE_frozen)/final.def \
	    $(VIEWS_CHECK_OPTIONS) > $(VIEWS_ROOT)/spoiled.log 2>&1; then \
	    echo "views check passed a spoiled copy"; exit 1; \
	fi
	@grep '^FAIL' $(VIEWS_ROOT)/spoiled.log
	@grep -q '^FAIL $(DESIGN_NAME).lef: every design port present; missing 1: in_valid$$' $(VIEWS_ROOT)/spoiled.log && \
	 grep -q '^FAIL $(DESIGN_NAME)_func_typ.lib present$$' $(VIEWS_ROOT)/spoiled.log || \
	 { echo "views check missed a spoiled view"; exit 1; }

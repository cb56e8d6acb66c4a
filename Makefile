# Colorado-FEI implementation flow

# Each stage goes through scripts/run_stage.sh, which redoes it only when the content
# of its inputs or settings has changed, not their dates.

include tools/tools.mk
include flow/config.mk

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAGE := scripts/run_stage.sh

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))

export FLOW_OUT := $(FLOW_DIR)
SDC_FUNC := constraints/func.sdc
export FLOW_MODES := func shift
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: all synth synth-units floorplan pins scan_swap power_grid global_place test-check-floorplan \
        scan_stitch detail_place report check-floorplan versions clean-flow FORCE

all: report check-floorplan

# Synthesis

SYNTH_SETTINGS := DESIGN_NAME DESIGN_PARAMETERS SYNTH_DONT_USE LIB_SLOW MACRO_LIBS_SLOW \
                  TECH_LEF SC_LEF MACRO_LEFS

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): FORCE
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(DESIGN_NAME) SYNTH_PARAMETERS="$(DESIGN_PARAMETERS)" \
	 SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_KEEP_MODULES= \
	 $(STAGE) $(SYNTH_DIR)/synth "$(RTL) $(SDC) tools/synth.tcl tools/tools.mk" \
	 "$(SYNTH_SETTINGS)" $(RUN_SYNTH)

# The units are counted in a run of their own, with their modules kept apart.
UNIT_MODULES ?= stream_in slot_store decoder selector solver_engine record_store injector control \
                stream_out register_port core_reset reset_sync

synth-units: FORCE
	@mkdir -p $(SYNTH_DIR)/units
	@SYNTH_OUT=$(SYNTH_DIR)/units SYNTH_TOP=$(DESIGN_NAME) SYNTH_PARAMETERS="$(DESIGN_PARAMETERS)" \
	 SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_KEEP_MODULES="$(UNIT_MODULES)" \
	 $(STAGE) $(SYNTH_DIR)/units/synth "$(RTL) $(SDC) tools/synth.tcl tools/tools.mk" \
	 "$(SYNTH_SETTINGS) UNIT_MODULES" $(RUN_SYNTH)

# Layout, one database a stage

FLOW_COMMON := flow/common.tcl $(SDC) tools/tools.mk tools/pnr_hooks.tcl
KIT_SETTINGS := DESIGN_NAME TECH_LEF SC_LEF LIB_SLOW MACRO_LEFS MACRO_LIBS_SLOW PLATFORM_DIR \
                MIN_ROUTING_LAYER MAX_ROUTING_LAYER FLOW_MODES

floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.odb: $(SYNTH_NETLIST) FORCE
	@$(STAGE) $(FLOW_DIR)/floorplan "$< flow/floorplan.tcl $(FLOW_COMMON)" \
	 "$(KIT_SETTINGS) $(FLOORPLAN_SETTINGS)" $(RUN_PNR) flow/floorplan.tcl

# A derivative takes its pins from another design's pins stage (PINS_REFERENCE) through
# a script of its own.
PINS_SCRIPT ?= flow/pins.tcl
pins: $(FLOW_DIR)/pins.odb
$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/floorplan.odb FORCE
	@$(STAGE) $(FLOW_DIR)/pins "$< $(PINS_SCRIPT) $(FLOW_COMMON)$(if $(PINS_REFERENCE), $(PINS_REFERENCE))" \
	 "$(KIT_SETTINGS) $(PINS_SETTINGS)" $(RUN_PNR) $(PINS_SCRIPT)

scan_swap: $(FLOW_DIR)/scan_swap.odb
$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/pins.odb FORCE
	@$(STAGE) $(FLOW_DIR)/scan_swap "$< flow/scan_swap.tcl $(FLOW_COMMON)" \
	 "$(KIT_SETTINGS) SCAN_FLOP_MAP BUFFER_TREE_FANOUT" $(RUN_PNR) flow/scan_swap.tcl

power_grid: $(FLOW_DIR)/power_grid.odb
$(FLOW_DIR)/power_grid.odb: $(FLOW_DIR)/scan_swap.odb FORCE
	@$(STAGE) $(FLOW_DIR)/power_grid "$< flow/power_grid.tcl $(FLOW_COMMON)" \
	 "$(KIT_SETTINGS) $(POWER_GRID_SETTINGS)" $(RUN_PNR) flow/power_grid.tcl

global_place: $(FLOW_DIR)/global_place.odb
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/power_grid.odb FORCE
	@$(STAGE) $(FLOW_DIR)/global_place "$< flow/global_place.tcl $(FLOW_COMMON)" \
	 "$(KIT_SETTINGS) $(GLOBAL_PLACE_SETTINGS)" $(RUN_PNR) flow/global_place.tcl

scan_stitch: $(FLOW_DIR)/scan_stitch.odb
$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/global_place.odb FORCE
	@$(STAGE) $(FLOW_DIR)/scan_stitch "$< flow/scan_stitch.tcl $(FLOW_COMMON)" \
	 "$(KIT_SETTINGS) $(SCAN_SETTINGS)" $(RUN_PNR) flow/scan_stitch.tcl

detail_place: $(FLOW_DIR)/detail_place.odb
$(FLOW_DIR)/detail_place.odb: $(FLOW_DIR)/scan_stitch.odb FORCE
	@$(STAGE) $(FLOW_DIR)/detail_place "$< flow/detail_place.tcl $(FLOW_COMMON)" \
	 "$(KIT_SETTINGS) PORT_BUFFER_CELL" $(RUN_PNR) flow/detail_place.tcl

# Placed timing, one mode a session
report: $(FLOW_DIR)/report.hash $(FLOW_DIR)/report_shift.hash
$(FLOW_DIR)/report.hash: $(FLOW_DIR)/detail_place.odb FORCE
	@REPORT_MODE=func $(STAGE) $(FLOW_DIR)/report "$< flow/report.tcl $(FLOW_COMMON)" \
	 "$(KIT_SETTINGS) REPORT_MODE" $(RUN_PNR) flow/report.tcl
$(FLOW_DIR)/report_shift.hash: $(FLOW_DIR)/detail_place.odb FORCE
	@REPORT_MODE=shift $(STAGE) $(FLOW_DIR)/report_shift "$< flow/report.tcl $(FLOW_COMMON)" \
	 "$(KIT_SETTINGS) REPORT_MODE" $(RUN_PNR) flow/report.tcl

# Floorplan and scan targets, on the start of placement and on the placed design

CHECK := openroad -exit -no_init -no_splash

check-floorplan: $(FLOW_DIR)/detail_place.odb
	CHECK_STAGE=start CHECK_DEF=$(FLOW_DIR)/scan_swap.def $(CHECK) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/detail_place.def CHECK_ORDER=$(FLOW_DIR)/scan_chains.order \
	    $(CHECK) scripts/check_floorplan.tcl

# The check must fail on a spoiled copy of the placed design
test-check-floorplan: $(FLOW_DIR)/detail_place.odb
	@if CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/detail_place.def CHECK_EDIT=tests/cases/check_floorplan_bad.tcl \
	    $(CHECK) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "floorplan check passed a spoiled design"; exit 1; \
	else \
	    grep '^FAIL' $(FLOW_DIR)/check_floorplan_bad.log; \
	fi

versions:
	@$(TOOL_VERSIONS)

.PHONY: tools
tools:
	@missing=0; for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null 2>&1 || { echo "missing tool: $$tool"; missing=1; }; \
	done; exit $$missing

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# Equivalence of the flow's last netlist with the RTL, and the scan shift through every chain
include flow/equivalence.mk
include flow/scan.mk

# Checks that CI runs (the README's test command)
SIGNOFF := signoff run signoff/colorado_fei.toml -j 8

.PHONY: check model-test unit-test function-check four-state early-check layout-check

CHECK_STEPS := model-test unit-test function-check four-state report check-floorplan \
               test-check-floorplan early-check cts global_route detail_route eco finish final-timing \
               gds check-final test-check-final power-sources layout-check equivalence test-equivalence scan-shift \
               test-scan-shift kit-eco test-banned eco-equivalence spare-report eco-check-final \
               test-check-spares eco-four-state test-eco-four-state metal-model-test metal-unit-test metal-four-state \
               metal-function-check metal-route metal-gds metal-check-banned metal-equivalence metal-scan \
               metal-four-state-netlist test-metal-diode check-released test-check-released \
               lp-unit-test lp-gate-test test-lp-gate lp-four-state lp-function-check lp-check-floorplan \
               lp-gds lp-final-timing lp-check-final test-lp-check-spares lp-check-banned lp-same-floorplan \
               lp-power-sources lp-four-state-netlist lp-equivalence lp-scan-shift lp-spare-report lp-layout-check

# make stops at the first step that fails, so reaching the end means every step passed.
check: $(CHECK_STEPS)
	@echo "make check: $(words $(CHECK_STEPS)) passed, 0 failed"

model-test:
	python3 -m pytest -q tests/model

unit-test:
	@mkdir -p $(BUILD)
	@for bench in tests/unit/*.sh; do echo "$$bench"; bash $$bench > $(BUILD)/$$(basename $$bench .sh).log 2>&1 || { tail -n 20 $(BUILD)/$$(basename $$bench .sh).log; exit 1; }; tail -n 1 $(BUILD)/$$(basename $$bench .sh).log; done

function-check:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/check_function

four-state:
	bash tools/four_state.sh

# The early check reads the placed design's DEF, since it cannot read the router's database.
early-check: $(FLOW_DIR)/detail_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/detail_place.def --out $(BUILD)/signoff/check_early

# Stages after placement: clock trees, routing, ECO, fill, GDS and the picture
include flow/route.mk

# Scan targets on the final design, and the check failing on a final design whose
# cfg_clk chain ends on a synchronizer's first stage
.PHONY: check-final test-check-final
check-final: $(ROUTE_DIR)/final.odb
	CHECK_STAGE=final CHECK_DEF=$(ROUTE_DIR)/final.def CHECK_ORDER=$(FLOW_DIR)/scan_chains.order \
	    $(CHECK) scripts/check_floorplan.tcl

test-check-final: $(ROUTE_DIR)/final.odb
	@if CHECK_STAGE=final CHECK_DEF=$(ROUTE_DIR)/final.def CHECK_EDIT=tests/cases/check_floorplan_bad_final.tcl \
	    $(CHECK) scripts/check_floorplan.tcl > $(ROUTE_DIR)/check_floorplan_bad_final.log 2>&1; then \
	    echo "floorplan check passed a spoiled final design"; exit 1; \
	fi
	@grep '^FAIL' $(ROUTE_DIR)/check_floorplan_bad_final.log
	@grep -q 'first stage of a synchronizer' $(ROUTE_DIR)/check_floorplan_bad_final.log || \
	    { echo "the spoiled final design failed, but not on its chain end"; exit 1; }

# The IR drop check's feed points are committed with the configuration, so they must
# be those of the layout at hand.
.PHONY: power-sources
power-sources: $(ROUTE_DIR)/final.odb
	@python3 scripts/power_sources.py $(ROUTE_DIR)/final.def $(ROUTE_DIR)/power_sources.toml
	@cmp -s $(ROUTE_DIR)/power_sources.toml signoff/power_sources.toml || \
	    { echo "signoff/power_sources.toml is not that of $(ROUTE_DIR)/final.def: copy $(ROUTE_DIR)/power_sources.toml there"; exit 1; }

# The routed layout through the sign-off command's checks of constraints, placement,
# macros, supplies, routes, antennas and slack. A failure that signoff/pending does not
# list fails the step.
LAYOUT_CHECKS := sdc,constrained,exceptions,placement,macros,grid,routing,antenna,corners,parasitics,slack
layout-check: $(BUILD)/route/final.gds
	$(SIGNOFF) -D layout=$(BUILD)/route --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/check_layout

# The whole sign-off of both databases: the frozen layout built to GDS from the
# committed files, the project's own checks that the sign-off command does not make
# (floorplan and scan targets, utilization and aspect, feed points, four-state reset
# run, scan shift through every chain, equivalence of the final netlist), the command
# itself in both modes at every corner, and then the same for the kit-update ECO
# database (eco/eco.mk), for the metal-only change on it (eco/metal.mk) and for the
# low-power derivative (lp/lp.mk). Run one at a time: each command run takes about half
# an hour.
.PHONY: signoff
signoff: finish final-timing gds picture check-floorplan check-final power-sources four-state scan-shift \
         equivalence
	$(SIGNOFF) -D layout=$(BUILD)/route --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory eco-signoff SIGNOFF="$(SIGNOFF)"
	$(MAKE) --no-print-directory metal-signoff SIGNOFF="$(SIGNOFF)"
	$(MAKE) --no-print-directory lp-signoff SIGNOFF="$(SIGNOFF)"

# A script of one's own with the flow's settings, to look into a stage:
#   make run-tcl SCRIPT=file.tcl [STAGE_DIR=build/route]
.PHONY: run-tcl
run-tcl:
	FLOW_OUT=$(or $(STAGE_DIR),$(ROUTE_DIR)) $(RUN_PNR) $(SCRIPT)
include flow/views.mk
include flow/picture.mk
include eco/eco.mk
include eco/metal_source.mk
include eco/metal.mk
include eco/released.mk
include lp/lp.mk

# Kit update ECO on the frozen routed database. Included at the end of the Makefile,
# after flow/route.mk, whose paths and settings it uses.

ECO_DIR := $(BUILD)/eco
KIT_UPDATE_DIR := $(BUILD)/kit_update

# The frozen database the ECO starts from: the routed flow's, or a copy of it
ECO_SOURCE ?= $(ROUTE_DIR)

.PHONY: kit-update kit-eco kit-eco-route kit-eco-finish kit-eco-gds kit-eco-check check-banned test-banned \
        eco-equivalence eco-signoff

kit-eco: kit-eco-gds check-banned

# Kit update
KIT_UPDATE_FACTOR := 1.15
KIT_UPDATE_LAYERS := Metal1,Metal2,Metal3,Metal4,Metal5

kit-update: $(KIT_UPDATE_DIR)/trace.txt
$(KIT_UPDATE_DIR)/trace.txt: scripts/kit_update.py scripts/kit_rc.py FORCE
	@$(STAGE) $(KIT_UPDATE_DIR)/kit_update "scripts/kit_update.py scripts/kit_rc.py" \
	 "PDK_ROOT RC_CORNERS KIT_UPDATE_FACTOR KIT_UPDATE_LAYERS" \
	 python3 scripts/kit_update.py $(KIT_UPDATE_DIR) --pdk-root $(PDK_ROOT) $(addprefix --corner ,$(RC_CORNERS)) \
	 --update $(KIT_UPDATE_FACTOR) --update-layers $(KIT_UPDATE_LAYERS)

# ECO stages
# They read the updated layer RC and extraction rules from KIT_RC_DIR in place of the
# flow's own.
# On the first try sign-off read 0.2 ns less setup slack than the ECO's own extraction
# on an SRAM data input behind slews of over 1 ns (-0.088 against +0.117 ns), so the
# setup repair keeps 0.25 ns in hand.
export KIT_ECO_SETUP_MARGIN := 0.25
# Spare clusters: a grid over the standard-cell area, the middle of each SRAM pair's pin
# channel (name, lower and upper SRAM), and the centre of the register port and of the
# control unit, whose flops may take cfg_clk too
export SPARE_PITCH := 260
export SPARE_CHANNEL_PAIRS := rx01 u_slots.u_rx1.u_macro u_slots.u_rx0.u_macro \
                              rx23 u_slots.u_rx3.u_macro u_slots.u_rx2.u_macro \
                              rx45 u_slots.u_rx5.u_macro u_slots.u_rx4.u_macro \
                              tx01 u_slots.u_tx1.u_macro u_slots.u_tx0.u_macro \
                              tx23 u_slots.u_tx3.u_macro u_slots.u_tx2.u_macro \
                              rec u_records.u_sram1.u_macro u_records.u_sram0.u_macro
export SPARE_UNITS := regs u_regs.* control u_control.*
export SPARE_CFG_CLUSTERS := regs
SPARE_SETTINGS := SPARE_PITCH SPARE_CHANNEL_PAIRS SPARE_UNITS SPARE_CFG_CLUSTERS MACRO_PLACE_HALO

ECO_COMMON := flow/common.tcl flow/corners.tcl $(SDC) tools/tools.mk tools/pnr_hooks.tcl \
              $(KIT_UPDATE_DIR)/trace.txt $(KIT_UPDATE_DIR)/dont_use.txt $(KIT_UPDATE_DIR)/replacements.txt
ECO_ENV := FLOW_OUT=$(ECO_DIR) KIT_RC_DIR=$(KIT_UPDATE_DIR)

$(ECO_DIR)/frozen.odb: $(ECO_SOURCE)/eco.odb FORCE
	@mkdir -p $(ECO_DIR)
	@[ -f $@ ] || rm -f $(ECO_DIR)/frozen.hash
	@$(STAGE) $(ECO_DIR)/frozen "$<" "" cp $< $@

kit-eco-route: $(ECO_DIR)/eco.odb
$(ECO_DIR)/eco.odb: $(ECO_DIR)/frozen.odb $(KIT_UPDATE_DIR)/trace.txt FORCE
	@$(ECO_ENV) $(STAGE) $(ECO_DIR)/kit_eco "$< eco/kit_update.tcl eco/banned_cells.tcl eco/spares.tcl $(ECO_COMMON)" \
	 "$(ROUTE_KIT_SETTINGS) KIT_RC_DIR KIT_ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN \
	 DETAIL_ROUTE_ITERATIONS THREADS $(SPARE_SETTINGS)" \
	 $(RUN_PNR) eco/kit_update.tcl

kit-eco-finish: $(ECO_DIR)/final.odb
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.odb FORCE
	@$(ECO_ENV) $(STAGE) $(ECO_DIR)/finish "$< flow/finish.tcl $(ECO_COMMON)" \
	 "$(ROUTE_KIT_SETTINGS) KIT_RC_DIR FILL_CELLS" $(RUN_PNR) flow/finish.tcl

kit-eco-gds: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb FORCE
	@$(STAGE) $(ECO_DIR)/gds "$(ECO_DIR)/final.def scripts/gds_merge.py" \
	 "DESIGN_NAME TECH_LEF SC_LEF MACRO_LEFS CELL_GDS MACRO_GDS LAYER_MAP" \
	 $(KLAYOUT) -r scripts/gds_merge.py -rd in_def=$(ECO_DIR)/final.def -rd out_gds=$@

# The ECO's layout through the sign-off command's timing and routing checks
kit-eco-check: $(ECO_DIR)/final.gds
	signoff run signoff/colorado_fei_eco.toml -j $(THREADS) --only timing,routing --out $(BUILD)/signoff/kit_eco

# Banned cells
# The ECO's netlist must hold none. The check must find those of the frozen netlist,
# and the swap must clear a small netlist with one of each and keep its logic, which a
# SAT proof of the two netlists shows.
BANNED_CASE := $(KIT_UPDATE_DIR)/banned_case
BANNED_PROOF := read_liberty -ignore_miss_func $(LIB_SLOW); \
                read_verilog tests/cases/banned_cells.v; rename banned_cells gold; \
                read_verilog $(BANNED_CASE)/banned_cells_swapped.v; rename banned_cells gate; \
                miter -equiv -make_assert -flatten gold gate miter; hierarchy -top miter; flatten; \
                sat -verify -prove-asserts miter

check-banned: $(ECO_DIR)/final.odb $(KIT_UPDATE_DIR)/trace.txt
	python3 scripts/check_banned.py $(KIT_UPDATE_DIR)/dont_use.txt $(ECO_DIR)/final.v

test-banned: $(KIT_UPDATE_DIR)/trace.txt $(ECO_SOURCE)/final.odb
	@if python3 scripts/check_banned.py $(KIT_UPDATE_DIR)/dont_use.txt $(ECO_SOURCE)/final.v \
	    > $(KIT_UPDATE_DIR)/check_banned_frozen.log 2>&1; then \
	    echo "banned cell check passed the frozen netlist"; exit 1; \
	else \
	    tail -n 1 $(KIT_UPDATE_DIR)/check_banned_frozen.log; \
	fi
	@mkdir -p $(BANNED_CASE)
	@FLOW_OUT=$(BANNED_CASE) KIT_RC_DIR=$(KIT_UPDATE_DIR) $(RUN_PNR) tests/cases/banned_swap.tcl \
	    > $(BANNED_CASE)/swap.log 2>&1 || { tail -n 20 $(BANNED_CASE)/swap.log; exit 1; }
	python3 scripts/check_banned.py $(KIT_UPDATE_DIR)/dont_use.txt $(BANNED_CASE)/banned_cells_swapped.v
	yosys -q -l $(BANNED_CASE)/proof.log -p "$(BANNED_PROOF)"

# Equivalence of the ECO's netlist with the RTL
eco-equivalence: $(ECO_DIR)/final.odb
	@$(MAKE) --no-print-directory equivalence EQUIV_DESIGN=$(ECO_DIR)/final.odb EQUIV_RUN=eco

# The whole sign-off of the ECO database, after the frozen one's (make signoff)
eco-signoff: kit-eco test-banned eco-equivalence
	$(subst colorado_fei.toml,colorado_fei_eco.toml,$(SIGNOFF)) --out $(BUILD)/signoff/eco_full

# Spare cells of the kit-update database: counts, reach and the nets that a spare flop
# may take
.PHONY: spare-report
spare-report: $(ECO_DIR)/final.odb
	@$(ECO_ENV) SPARE_REPORT=$(ECO_DIR)/reports/spares.rpt SPARE_NETS=$(ECO_DIR)/reports/spare_nets.txt \
	 $(RUN_PNR) scripts/spare_report.tcl > $(ECO_DIR)/spare_report.log 2>&1 || { tail -n 20 $(ECO_DIR)/spare_report.log; exit 1; }
	@cat $(ECO_DIR)/reports/spares.rpt

# Floorplan and scan check of the kit-update database, on the chain order traced from
# its DEF. The spare flops are listed, not failed, while their ties keep them off the
# chains.
ECO_FINAL ?= $(ECO_DIR)/final

.PHONY: eco-check-final test-check-spares eco-four-state
eco-check-final: $(ECO_FINAL).odb
	@$(MAKE) --no-print-directory scan-order SCAN_LAYOUT=$(ECO_FINAL)
	CHECK_STAGE=final CHECK_DEF=$(ECO_FINAL).def CHECK_ORDER=$(ECO_FINAL).order \
	    $(CHECK) scripts/check_floorplan.tcl

# The check must fail on a copy with a plain flop on a clk leaf net and a spare flop on
# a cfg_clk one
test-check-spares: $(ECO_FINAL).odb
	@if CHECK_STAGE=final CHECK_DEF=$(ECO_FINAL).def CHECK_EDIT=tests/cases/check_floorplan_bad_spares.tcl \
	    $(CHECK) scripts/check_floorplan.tcl > $(ECO_FINAL)_bad_spares.log 2>&1; then \
	    echo "floorplan check passed a plain flop and a clocked spare flop"; exit 1; \
	fi
	@grep '^FAIL' $(ECO_FINAL)_bad_spares.log || { tail -n 20 $(ECO_FINAL)_bad_spares.log; exit 1; }
	@grep -q '^FAIL  1 flops without scan .*u_control.retry_pending' $(ECO_FINAL)_bad_spares.log || \
	    { echo "the plain flop did not fail as a flop without scan"; exit 1; }
	@grep -q '^FAIL  1 scan flops on no chain spare_regs_sdfrbp_0$$' $(ECO_FINAL)_bad_spares.log || \
	    { echo "the clocked spare flop did not fail as a flop on no chain"; exit 1; }

# Four-state reset run of the kit-update netlist, every spare output included
eco-four-state: $(ECO_FINAL).odb
	bash tools/four_state_netlist.sh $(ECO_FINAL).v

# The spare part of the four-state run must fail on a copy of the netlist whose spare flop
# spare_0_2_sdfrbp_0 has its reset tied inactive, so that its output keeps its power-up value
.PHONY: test-eco-four-state
test-eco-four-state: $(ECO_FINAL).odb
	@mkdir -p $(BUILD)/tb/four_state_bad_spare
	@sed 's/spare_0_2_sdfrbp_0 (.RESET_B(spare_0_2_tielo_[0-9]*_net)/spare_0_2_sdfrbp_0 (.RESET_B(spare_0_2_tiehi_1_net)/' \
	    $(ECO_FINAL).v > $(BUILD)/tb/four_state_bad_spare/final.v
	@grep -q 'spare_0_2_sdfrbp_0 (.RESET_B(spare_0_2_tiehi_1_net)' $(BUILD)/tb/four_state_bad_spare/final.v || \
	    { echo "the spare flop's reset was not found to spoil"; exit 1; }
	@if FOUR_STATE_DIR=$(BUILD)/tb/four_state_bad_spare bash tools/four_state_netlist.sh \
	    $(BUILD)/tb/four_state_bad_spare/final.v > $(BUILD)/tb/four_state_bad_spare/run.log 2>&1; then \
	    echo "four-state run passed a spare flop out of reset"; exit 1; \
	fi
	@grep 'spare output spare_0_2_sdfrbp_0' $(BUILD)/tb/four_state_bad_spare/run.log || \
	    { tail -n 20 $(BUILD)/tb/four_state_bad_spare/run.log; exit 1; }

# Probe of the recorded spare-flop nets: the spare flops of a near and two remote clusters
# joined to their recorded clk leaf and reset net, routed and timed in a folder of their
# own (the kit-update database is not changed)
SPARE_PROBE_DIR := $(BUILD)/spare_probe
SPARE_PROBE_CLUSTERS := 2_3 6_0 6_4
.PHONY: spare-flop-probe
$(SPARE_PROBE_DIR)/start.odb: $(ECO_DIR)/final.odb FORCE
	@mkdir -p $(SPARE_PROBE_DIR)
	@[ -f $@ ] || rm -f $(SPARE_PROBE_DIR)/start.hash
	@$(STAGE) $(SPARE_PROBE_DIR)/start "$<" "" cp $< $@

spare-flop-probe: $(SPARE_PROBE_DIR)/start.odb spare-report
	@FLOW_OUT=$(SPARE_PROBE_DIR) KIT_RC_DIR=$(KIT_UPDATE_DIR) SPARE_NETS=$(ECO_DIR)/reports/spare_nets.txt \
	 SPARE_PROBE_CLUSTERS="$(SPARE_PROBE_CLUSTERS)" SPARE_PROBE_REPORT=$(SPARE_PROBE_DIR)/probe.rpt \
	 $(RUN_PNR) eco/spare_flop_probe.tcl > $(SPARE_PROBE_DIR)/probe.log 2>&1 || \
	    { tail -n 20 $(SPARE_PROBE_DIR)/probe.log; exit 1; }
	@FLOW_OUT=$(SPARE_PROBE_DIR) KIT_RC_DIR=$(KIT_UPDATE_DIR) SPARE_PROBE_CLUSTERS="$(SPARE_PROBE_CLUSTERS)" \
	 SPARE_PROBE_REPORT=$(SPARE_PROBE_DIR)/probe.rpt \
	 $(RUN_PNR) eco/spare_flop_typ.tcl > $(SPARE_PROBE_DIR)/probe_typ.log 2>&1 || \
	    { tail -n 20 $(SPARE_PROBE_DIR)/probe_typ.log; exit 1; }
	@mkdir -p $(SPARE_PROBE_DIR)/base && cp $(ECO_DIR)/final.odb $(SPARE_PROBE_DIR)/base/probe.odb
	@echo "kit-update database without the probe:" > $(SPARE_PROBE_DIR)/base/probe.rpt
	@FLOW_OUT=$(SPARE_PROBE_DIR)/base KIT_RC_DIR=$(KIT_UPDATE_DIR) SPARE_PROBE_CLUSTERS="$(SPARE_PROBE_CLUSTERS)" \
	 SPARE_PROBE_REPORT=$(SPARE_PROBE_DIR)/base/probe.rpt \
	 $(RUN_PNR) eco/spare_flop_typ.tcl > $(SPARE_PROBE_DIR)/base/probe_typ.log 2>&1 || \
	    { tail -n 20 $(SPARE_PROBE_DIR)/base/probe_typ.log; exit 1; }
	@cat $(SPARE_PROBE_DIR)/probe.rpt
	@head -n 2 $(SPARE_PROBE_DIR)/base/probe.rpt

# Metal-only change on the kit-update database (colorado_fei_metal). Included after
# eco/eco.mk and eco/metal_source.mk, whose paths it uses.

METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_ENV := FLOW_OUT=$(METAL_DIR) KIT_RC_DIR=$(KIT_UPDATE_DIR)

# Nets of the kit-update netlist that the change joins: bit 8 of the read value ahead of
# its select, and the decode of address 0x08, whose AND is high for that address alone
# (address 0x08 with bit 7 low, and bits 6:4 low). The run record shows how they were
# found.
export METAL_READ_VALUE_NET := _034654_
export METAL_CONFIG_DECODE_NETS := _011605_ _011529_

# Rounds of antenna repair by spare diodes, and the nets to repair as if they had failed
# (none in the change itself)
export METAL_DIODE_ROUNDS := 2
export METAL_DIODE_NETS :=

.PHONY: metal metal-synth metal-route metal-gds metal-check-banned metal-equivalence metal-scan \
        metal-signoff

metal: metal-gds metal-check-banned

# The patched RTL, synthesized as the reference of the change
metal-synth: metal-source
	@mkdir -p $(METAL_SYNTH_DIR)
	@SYNTH_OUT=$(METAL_SYNTH_DIR) SYNTH_TOP=$(DESIGN_NAME) SYNTH_PARAMETERS="$(DESIGN_PARAMETERS)" \
	 SYNTH_SOURCES="$$(echo $(METAL_SRC)/rtl/*.sv)" SYNTH_SDC=$(SDC_FUNC) SYNTH_KEEP_MODULES= \
	 $(STAGE) $(METAL_SYNTH_DIR)/synth "$$(echo $(METAL_SRC)/rtl/*.sv) $(SDC) tools/synth.tcl tools/tools.mk" \
	 "$(SYNTH_SETTINGS)" $(RUN_SYNTH)

# The kit-update database, fill included, as the change's start
$(METAL_DIR)/start.odb: $(ECO_DIR)/final.odb FORCE
	@mkdir -p $(METAL_DIR)
	@[ -f $@ ] || rm -f $(METAL_DIR)/start.hash
	@$(STAGE) $(METAL_DIR)/start "$<" "" cp $< $@

METAL_SETTINGS := $(ROUTE_KIT_SETTINGS) KIT_RC_DIR METAL_READ_VALUE_NET METAL_CONFIG_DECODE_NETS \
	FILL_CELLS DETAIL_ROUTE_ITERATIONS THREADS METAL_DIODE_ROUNDS METAL_DIODE_NETS

metal-route: $(METAL_DIR)/final.odb
$(METAL_DIR)/final.odb: $(METAL_DIR)/start.odb $(KIT_UPDATE_DIR)/trace.txt FORCE
	@$(METAL_ENV) $(STAGE) $(METAL_DIR)/metal "$< eco/metal_change.tcl eco/banned_cells.tcl $(ECO_COMMON)" \
	 "$(METAL_SETTINGS)" $(RUN_PNR) eco/metal_change.tcl

metal-gds: $(METAL_DIR)/final.gds
$(METAL_DIR)/final.gds: $(METAL_DIR)/final.odb FORCE
	@$(STAGE) $(METAL_DIR)/gds "$(METAL_DIR)/final.def scripts/gds_merge.py" \
	 "DESIGN_NAME TECH_LEF SC_LEF MACRO_LEFS CELL_GDS MACRO_GDS LAYER_MAP" \
	 $(KLAYOUT) -r scripts/gds_merge.py -rd in_def=$(METAL_DIR)/final.def -rd out_gds=$@

metal-check-banned: $(METAL_DIR)/final.odb $(KIT_UPDATE_DIR)/trace.txt
	python3 scripts/check_banned.py $(KIT_UPDATE_DIR)/dont_use.txt $(METAL_DIR)/final.v

# Equivalence of the changed netlist with the patched RTL
metal-equivalence: $(METAL_DIR)/final.odb metal-synth
	@EQUIV_SOURCES="$$(echo $(METAL_SRC)/rtl/*.sv)" EQUIV_HINTS=$(METAL_SYNTH_DIR)/stages EQUIV_RUN=metal \
	 $(RUN_EQUIV) $(METAL_DIR)/final.odb

# The chains keep their order through the change, and shift through every flop
metal-scan: $(METAL_DIR)/final.odb
	@$(MAKE) --no-print-directory scan-order SCAN_LAYOUT=$(METAL_DIR)/final
	@$(MAKE) --no-print-directory scan-order SCAN_LAYOUT=$(ECO_DIR)/final
	@cmp $(ECO_DIR)/final.order $(METAL_DIR)/final.order || \
	    { echo "the metal change altered the scan chains"; exit 1; }
	@$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(METAL_DIR)/final SCAN_DIR=$(METAL_DIR)/scan

# The whole sign-off of the metal-only database, after the kit-update one's
metal-signoff: metal metal-equivalence metal-scan
	$(subst colorado_fei.toml,colorado_fei_metal.toml,$(SIGNOFF)) --out $(BUILD)/signoff/metal_full

# Four-state reset run of the metal netlist: the spares that the change took are logic now,
# every other spare output must be known, and in_ready must stay low, since ENABLE resets to 0
.PHONY: metal-four-state-netlist
metal-four-state-netlist: $(METAL_DIR)/final.odb
	@bash tools/four_state_netlist.sh $(METAL_DIR)/final.v 2>&1 | tee $(METAL_DIR)/four_state_netlist.log
	@grep -q '^four-state netlist check passed: in_ready 0 ' $(METAL_DIR)/four_state_netlist.log || \
	    { echo "in_ready is not low after reset in the metal netlist"; exit 1; }

# The antenna repair by spare diodes, run on the same change with one of its nets repaired
# as if it had failed: a spare diode must join that net, routing and antennas must stay
# clean, no cell may change, and the netlist must stay equivalent to the patched RTL
METAL_DIODE_DIR := $(BUILD)/metal_diode
METAL_DIODE_TEST_NET := eco_config_rv8
.PHONY: test-metal-diode
$(METAL_DIODE_DIR)/start.odb: $(ECO_DIR)/final.odb FORCE
	@mkdir -p $(METAL_DIODE_DIR)
	@[ -f $@ ] || rm -f $(METAL_DIODE_DIR)/start.hash
	@$(STAGE) $(METAL_DIODE_DIR)/start "$<" "" cp $< $@

$(METAL_DIODE_DIR)/final.odb: $(METAL_DIODE_DIR)/start.odb $(KIT_UPDATE_DIR)/trace.txt FORCE
	@FLOW_OUT=$(METAL_DIODE_DIR) KIT_RC_DIR=$(KIT_UPDATE_DIR) METAL_DIODE_NETS=$(METAL_DIODE_TEST_NET) \
	 $(STAGE) $(METAL_DIODE_DIR)/metal "$< eco/metal_change.tcl eco/banned_cells.tcl $(ECO_COMMON)" \
	 "$(METAL_SETTINGS)" $(RUN_PNR) eco/metal_change.tcl

test-metal-diode: $(METAL_DIODE_DIR)/final.odb $(METAL_DIR)/final.odb metal-synth
	@! python3 scripts/check_metal_diode.py $(METAL_DIR)/reports/metal_edits.rpt $(METAL_DIR)/final.v \
	    $(METAL_DIODE_TEST_NET) || { echo "the diode check passed on the change without a diode"; exit 1; }
	@cat $(METAL_DIODE_DIR)/reports/metal_edits.rpt
	@python3 scripts/check_metal_diode.py $(METAL_DIODE_DIR)/reports/metal_edits.rpt \
	    $(METAL_DIODE_DIR)/final.v $(METAL_DIODE_TEST_NET)
	@EQUIV_SOURCES="$$(echo $(METAL_SRC)/rtl/*.sv)" EQUIV_HINTS=$(METAL_SYNTH_DIR)/stages \
	 EQUIV_RUN=metal_diode $(RUN_EQUIV) $(METAL_DIODE_DIR)/final.odb

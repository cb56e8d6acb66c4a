# Stages after placement: clock trees, routing, fill, GDS and a picture of the layout.
# Included at the end of the Makefile, whose paths, stage runner and settings it uses.

ROUTE_DIR := $(BUILD)/route

.PHONY: cts global_route detail_route eco finish final-timing final-timing-sessions gds picture

# Fast corner, for hold
export LIB_FAST := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIBS_FAST := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
                          $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# Wire RC by corner
# Sign-off extracts with the kit's rules and times the slow corner with capacitance
# x 1.12 and the fast one with x 0.88, resistance unchanged. scripts/kit_rc.py writes
# the same scaling of the kit's rules and layer RC into KIT_RC_DIR for every stage from
# the clock tree on.
export KIT_RC_DIR := $(BUILD)/kit
RC_CORNERS := slow=1.12 fast=0.88 typ=1.00

.PHONY: kit-rc
kit-rc: $(KIT_RC_DIR)/trace.txt
# A flow on the updated kit names the kit update's folder as KIT_RC_DIR, and KIT_RC_SOURCE
# hands its rules to eco/eco.mk.
ifeq ($(KIT_RC_SOURCE),)
$(KIT_RC_DIR)/trace.txt: scripts/kit_rc.py FORCE
	@$(STAGE) $(KIT_RC_DIR)/kit_rc "scripts/kit_rc.py" "PDK_ROOT RC_CORNERS" \
	 python3 scripts/kit_rc.py $(KIT_RC_DIR) --pdk-root $(PDK_ROOT) $(addprefix --corner ,$(RC_CORNERS))
endif

# Clock tree and its repair
# The buffer distance holds on every level of the tree, not only at the root. At
# 160 um the clk tree grew to 35 levels and 4.6 ns, so it only bounds the trunks here.
export CTS_CLUSTER_SIZE := 8
export CTS_BUF_DISTANCE := 1000
export CTS_MAX_SKEW := 0.3
export SETUP_SLACK_MARGIN := 0.2
export HOLD_SLACK_MARGIN := 0.1
export SRAM_CLOCK_EARLY := 1.5
export SRAM_CLOCK_BUFFER := sg13g2_buf_8
CTS_SETTINGS := CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_MAX_SKEW SRAM_CLOCK_EARLY SRAM_CLOCK_BUFFER \
                SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN

# Global route
# The die uses about a fifth of its tracks (runs/route_2.rst), but all the north-south
# wiring west of the record pair passes the 150 um gap beside it and the strip west of
# the receive column, where gcells cut by SRAM edges have 17 tracks. With 15% kept on
# Metal2 and 5% above, one to two of them stayed a track over (runs/seed_attach_1.rst),
# so the cuts are the platform's 5% on Metal2 and none above. With the pin channels kept
# free of logic, global route then ends with no overflow, and any overflow fails the
# stage.
export TRACK_PITCH := 0.48 0.42
export ROUTE_LAYER_ADJUSTMENT := Metal2=0.05 Metal3=0 Metal4=0 Metal5=0
export GRT_OVERFLOW_LIMIT := 0
export GRT_CONGESTION_ITERATIONS := 50
export GRT_SETUP_SLACK_MARGIN := 0.05
export ANTENNA_DIODE := sg13g2_antennanp
export ANTENNA_MARGIN := 10
GLOBAL_ROUTE_SETTINGS := TRACK_PITCH ROUTE_LAYER_ADJUSTMENT GRT_OVERFLOW_LIMIT GRT_CONGESTION_ITERATIONS \
                         GRT_SETUP_SLACK_MARGIN \
                         HOLD_SLACK_MARGIN ANTENNA_DIODE ANTENNA_MARGIN

# Detailed route, ECO and fill
export DETAIL_ROUTE_ITERATIONS := 64
export ECO_SETUP_MARGIN := 0.03
export ECO_HOLD_MARGIN := 0.03
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 15
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Merge and picture
export CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS := $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds \
                    $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
export LAYER_PROPERTIES := $(PLATFORM_DIR)/sg13g2.lyp
KLAYOUT := klayout -zz

ROUTE_COMMON := flow/common.tcl flow/corners.tcl $(SDC) tools/tools.mk tools/pnr_hooks.tcl \
                $(KIT_RC_DIR)/trace.txt
ROUTE_KIT_SETTINGS := $(KIT_SETTINGS) LIB_FAST MACRO_LIBS_FAST

# The routing stages work on their own copy of the placed design, or of a later stage
# before the clock tree that PLACED_STAGE names.
PLACED_STAGE ?= detail_place
$(ROUTE_DIR)/detail_place.odb: $(FLOW_DIR)/$(PLACED_STAGE).odb
	@mkdir -p $(ROUTE_DIR)
	cp $< $@

cts: $(ROUTE_DIR)/cts.odb
$(ROUTE_DIR)/cts.odb: $(ROUTE_DIR)/detail_place.odb $(KIT_RC_DIR)/trace.txt FORCE
	@FLOW_OUT=$(ROUTE_DIR) $(STAGE) $(ROUTE_DIR)/cts "$< flow/cts.tcl $(ROUTE_COMMON)" \
	 "$(ROUTE_KIT_SETTINGS) $(CTS_SETTINGS)" $(RUN_PNR) flow/cts.tcl

global_route: $(ROUTE_DIR)/global_route.odb
$(ROUTE_DIR)/global_route.odb: $(ROUTE_DIR)/cts.odb FORCE
	@FLOW_OUT=$(ROUTE_DIR) $(STAGE) $(ROUTE_DIR)/global_route "$< flow/global_route.tcl $(ROUTE_COMMON)" \
	 "$(ROUTE_KIT_SETTINGS) $(GLOBAL_ROUTE_SETTINGS)" $(RUN_PNR) flow/global_route.tcl

detail_route: $(ROUTE_DIR)/detail_route.odb
$(ROUTE_DIR)/detail_route.odb: $(ROUTE_DIR)/global_route.odb FORCE
	@FLOW_OUT=$(ROUTE_DIR) $(STAGE) $(ROUTE_DIR)/detail_route "$< flow/detail_route.tcl $(ROUTE_COMMON)" \
	 "$(ROUTE_KIT_SETTINGS) DETAIL_ROUTE_ITERATIONS THREADS" $(RUN_PNR) flow/detail_route.tcl

eco: $(ROUTE_DIR)/eco.odb
$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/detail_route.odb $(KIT_RC_DIR)/trace.txt FORCE
	@FLOW_OUT=$(ROUTE_DIR) $(STAGE) $(ROUTE_DIR)/eco "$< flow/eco.tcl $(ROUTE_COMMON)" \
	 "$(ROUTE_KIT_SETTINGS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN \
	 ANTENNA_DIODE ANTENNA_MARGIN DETAIL_ROUTE_ITERATIONS THREADS" \
	 $(RUN_PNR) flow/eco.tcl

finish: $(ROUTE_DIR)/final.odb
$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/eco.odb FORCE
	@FLOW_OUT=$(ROUTE_DIR) $(STAGE) $(ROUTE_DIR)/finish "$< flow/finish.tcl $(ROUTE_COMMON)" \
	 "$(ROUTE_KIT_SETTINGS) FILL_CELLS" $(RUN_PNR) flow/finish.tcl

# Final timing in OpenSTA, the timer that sign-off uses, one session for each mode and
# corner, side by side
STA := openroad -exit -no_init -no_splash -threads 2

final-timing: $(ROUTE_DIR)/final_timing.hash
$(ROUTE_DIR)/final_timing.hash: $(ROUTE_DIR)/final.odb FORCE
	@$(STAGE) $(ROUTE_DIR)/final_timing "$(ROUTE_DIR)/final.def flow/final_timing.tcl $(SDC) \
	 $(KIT_RC_DIR)/trace.txt" \
	 "$(ROUTE_KIT_SETTINGS)" $(MAKE) --no-print-directory final-timing-sessions

final-timing-sessions:
	@pids=; for mode in $(FLOW_MODES); do for corner in slow fast; do \
	    FLOW_OUT=$(ROUTE_DIR) TIMING_MODE=$$mode TIMING_CORNER=$$corner $(STA) flow/final_timing.tcl \
	        > $(ROUTE_DIR)/reports/sta_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for mode in $(FLOW_MODES); do for corner in slow fast; do \
	    cat $(ROUTE_DIR)/reports/sta_$${mode}_$$corner.rpt || failed=1; \
	done; done > $(ROUTE_DIR)/reports/final_sta.rpt; \
	cat $(ROUTE_DIR)/reports/final_sta.rpt; exit $$failed

gds: $(ROUTE_DIR)/final.gds
$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/final.odb FORCE
	@$(STAGE) $(ROUTE_DIR)/gds "$(ROUTE_DIR)/final.def scripts/gds_merge.py" \
	 "DESIGN_NAME TECH_LEF SC_LEF MACRO_LEFS CELL_GDS MACRO_GDS LAYER_MAP" \
	 $(KLAYOUT) -r scripts/gds_merge.py -rd in_def=$(ROUTE_DIR)/final.def -rd out_gds=$@

picture: $(ROUTE_DIR)/layout.png
$(ROUTE_DIR)/layout.png: $(ROUTE_DIR)/final.gds FORCE
	@$(STAGE) $(ROUTE_DIR)/picture "$< scripts/layout_picture.py" "LAYER_PROPERTIES" \
	 $(KLAYOUT) -r scripts/layout_picture.py -rd in_gds=$< -rd out_png=$@

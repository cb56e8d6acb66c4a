# Stages after placement: clock trees, routing, fill, GDS and a picture of the layout.
# Included at the end of the Makefile, whose paths, stage runner and settings it uses.

ROUTE_DIR := $(BUILD)/route

.PHONY: cts global_route detail_route eco finish gds picture

# Fast corner, for hold
export LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIBS_FAST := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
                          $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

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
# The die uses about a fifth of its tracks; the overflow is where the SRAM pin
# channels open to the core (runs/route_2.rst). The project's earlier cuts of 0.4,
# 0.3, 0.1 and 0.1 left 1,684 tracks of overflow that the router still cleared with
# no violation in two minutes, so the cuts are near the platform's 0.05, with 0.15
# kept on Metal2, which carries the pins. What overflow is left, 20 to 80 tracks of
# 4.8 million, stands at the open end of the middle receive channel, one or two tracks
# over in each gcell; GRT_OVERFLOW_LIMIT lets up to 100 such places through to the
# router, and the detailed route stage fails on any violation that the router leaves.
export TRACK_PITCH := 0.48 0.42
export ROUTE_LAYER_ADJUSTMENT := Metal2=0.15 Metal3=0.05 Metal4=0.05 Metal5=0.05
export GRT_OVERFLOW_LIMIT := 100
export GRT_CONGESTION_ITERATIONS := 50
export GRT_SETUP_SLACK_MARGIN := 0.05
export ANTENNA_DIODE := sg13g2_antennanp
export ANTENNA_MARGIN := 10
GLOBAL_ROUTE_SETTINGS := TRACK_PITCH ROUTE_LAYER_ADJUSTMENT GRT_OVERFLOW_LIMIT GRT_CONGESTION_ITERATIONS \
                         GRT_SETUP_SLACK_MARGIN \
                         HOLD_SLACK_MARGIN ANTENNA_DIODE ANTENNA_MARGIN

# Detailed route, ECO and fill
export DETAIL_ROUTE_ITERATIONS := 64
export ECO_SETUP_MARGIN := 0.05
export ECO_HOLD_MARGIN := 0.03
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 15
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Merge and picture
export CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS := $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds \
                    $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
export LAYER_PROPERTIES := $(PLATFORM_DIR)/sg13g2.lyp
KLAYOUT := klayout -zz

ROUTE_COMMON := flow/common.tcl flow/corners.tcl $(SDC) tools/tools.mk tools/pnr_hooks.tcl
ROUTE_KIT_SETTINGS := $(KIT_SETTINGS) LIB_FAST MACRO_LIBS_FAST

# The routing stages work on their own copy of the placed design.
$(ROUTE_DIR)/detail_place.odb: $(FLOW_DIR)/detail_place.odb
	@mkdir -p $(ROUTE_DIR)
	cp $< $@

cts: $(ROUTE_DIR)/cts.odb
$(ROUTE_DIR)/cts.odb: $(ROUTE_DIR)/detail_place.odb FORCE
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
$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/detail_route.odb FORCE
	@FLOW_OUT=$(ROUTE_DIR) $(STAGE) $(ROUTE_DIR)/eco "$< flow/eco.tcl $(ROUTE_COMMON)" \
	 "$(ROUTE_KIT_SETTINGS) RCX_RULES ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN \
	 DETAIL_ROUTE_ITERATIONS THREADS" \
	 $(RUN_PNR) flow/eco.tcl

finish: $(ROUTE_DIR)/final.odb
$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/eco.odb FORCE
	@FLOW_OUT=$(ROUTE_DIR) $(STAGE) $(ROUTE_DIR)/finish "$< flow/finish.tcl $(ROUTE_COMMON)" \
	 "$(ROUTE_KIT_SETTINGS) FILL_CELLS RCX_RULES" $(RUN_PNR) flow/finish.tcl

gds: $(ROUTE_DIR)/final.gds
$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/final.odb FORCE
	@$(STAGE) $(ROUTE_DIR)/gds "$(ROUTE_DIR)/final.def scripts/gds_merge.py" \
	 "DESIGN_NAME TECH_LEF SC_LEF MACRO_LEFS CELL_GDS MACRO_GDS LAYER_MAP" \
	 $(KLAYOUT) -r scripts/gds_merge.py -rd in_def=$(ROUTE_DIR)/final.def -rd out_gds=$@

picture: $(ROUTE_DIR)/layout.png
$(ROUTE_DIR)/layout.png: $(ROUTE_DIR)/final.gds FORCE
	@$(STAGE) $(ROUTE_DIR)/picture "$< scripts/layout_picture.py" "LAYER_PROPERTIES" \
	 $(KLAYOUT) -r scripts/layout_picture.py -rd in_gds=$< -rd out_png=$@

# Settings of the layout flow, by stage, in the flow's usual variable names

export DESIGN_NAME := colorado_fei
export DESIGN_PARAMETERS := ENGINES 2

# Kit
# The technology and cell LEF are the flow platform's copies of the kit's, which
# sign-off reads too: the kit's own names its TopMetal1 via rule differently, and a DEF
# written against it cannot be read there.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# The cells are timed with the Liberty that sign-off reads, the flow platform's copy
# (revision 0.1.3). The kit's own (0.1.4) reads about 1.5% slower. The SRAM views are
# the kit's, which equal the platform's but for one capacitance limit written in the
# wrong unit there.
PLATFORM_LIB := $(PLATFORM_DIR)/lib
export LIB_SLOW := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_LEFS := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
                     $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export MACRO_LIBS_SLOW := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
                          $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export PLACE_SITE := CoreSite

# Floorplan
# The outline is fixed at the RTL freeze's core of 2616.48 x 1867.32 um (die 2636.64 x
# 1890.00), which the first netlist gave at 66% starting utilization and 1.4:1; the
# floorplan and scan check still measures both against these targets.
export CORE_SIZE := 2616.48 1867.32
export CORE_UTILIZATION := 66
export CORE_WIDTH_TO_HEIGHT := 1.4
export CORE_MARGIN := 10
export MACRO_PLACE_HALO := 2.4 3.78
export MACRO_PIN_CHANNEL := 160
export MACRO_BACK_CHANNEL := 40
export MACRO_EDGE_GAP := 20
export MACRO_CHANNEL_MOUTH := 30
export RECEIVE_SLOT_MACROS := *u_rx*u_macro
export SEND_SLOT_MACROS := *u_tx*u_macro
export RECORD_MACROS := *u_records*u_macro
export RECORD_GAP := 150
FLOORPLAN_SETTINGS := PLACE_SITE CORE_SIZE CORE_MARGIN MACRO_PLACE_HALO \
                      MACRO_PIN_CHANNEL MACRO_BACK_CHANNEL MACRO_EDGE_GAP MACRO_CHANNEL_MOUTH \
                      RECEIVE_SLOT_MACROS SEND_SLOT_MACROS RECORD_MACROS RECORD_GAP CAPTURE_ROWS \
                      SCAN_FLOP_MAP

# Pins
export IO_PLACER_H := Metal3
export IO_PLACER_V := Metal2
export IO_WEST_PINS := in_*
export IO_EAST_PINS := out_*
export IO_SOUTH_PINS := reg_* scan_* clk rst_n cfg_clk cfg_rst_n
export IO_SOUTH_SPAN := 900
PINS_SETTINGS := IO_PLACER_H IO_PLACER_V IO_WEST_PINS IO_EAST_PINS IO_SOUTH_PINS IO_SOUTH_SPAN MACRO_EDGE_GAP

# Power grid
export PDN_RAIL_LAYER := Metal1
export PDN_MACRO_LAYER := Metal5
export PDN_MACRO_STRAP := 2.0 20.0
export PDN_PIN_LAYER := TopMetal1
export PDN_CORE_STRAP := 2.2 75.6 13.6
POWER_GRID_SETTINGS := PDN_RAIL_LAYER PDN_MACRO_LAYER PDN_MACRO_STRAP PDN_PIN_LAYER PDN_CORE_STRAP

# Scan
export SCAN_FLOP_MAP := sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2 \
                        sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2
export SCAN_CHAINS := clk=15 cfg_clk=1
export BUFFER_TREE_CELL := sg13g2_buf_4
export BUFFER_TREE_FANOUT := 8
export PORT_BUFFER_CELL := sg13g2_buf_8
SCAN_SETTINGS := SCAN_FLOP_MAP SCAN_CHAINS BUFFER_TREE_CELL BUFFER_TREE_FANOUT

# Placement and routing layers
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export PLACE_DENSITY := 0.70
export CAPTURE_ROWS := 2
GLOBAL_PLACE_SETTINGS := PLACE_DENSITY CAPTURE_ROWS MACRO_PLACE_HALO

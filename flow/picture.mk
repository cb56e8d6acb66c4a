# Floorplan picture for the README, from the routed DEF.
# Included at the end of the Makefile, whose paths and settings it uses.

FLOORPLAN_DEF ?= $(ROUTE_DIR)/final.def
FLOORPLAN_PNG ?= doc/floorplan.png
FLOORPLAN_WIDTH ?= 900

.PHONY: floorplan-picture spare-picture
floorplan-picture: $(FLOORPLAN_DEF)
	$(KLAYOUT) -r scripts/floorplan_picture.py -rd in_def=$(FLOORPLAN_DEF) -rd out_png=$(FLOORPLAN_PNG) \
	 -rd width=$(FLOORPLAN_WIDTH) -rd lefs="$(SC_LEF) $(MACRO_LEFS)"

# The same picture of the kit-update database, with its spare clusters
# eco/eco.mk is included after this file, so the path is spelt out here.
SPARE_PICTURE_DEF ?= $(BUILD)/eco/final.def
SPARE_PICTURE_PNG ?= doc/floorplan_spares.png

spare-picture: $(SPARE_PICTURE_DEF)
	$(KLAYOUT) -r scripts/floorplan_picture.py -rd in_def=$(SPARE_PICTURE_DEF) -rd out_png=$(SPARE_PICTURE_PNG) \
	 -rd width=$(FLOORPLAN_WIDTH) -rd lefs="$(SC_LEF) $(MACRO_LEFS)" -rd spares=1

# Scan shift simulation on a stage of the flow

FLOW_DIR ?= build/flow
SCAN_DIR := $(BUILD)/scan
SCAN_LAYOUT ?= $(BUILD)/route/final
SCAN_SHIFT := scripts/scan_shift.sh

.PHONY: scan-shift test-scan-shift

scan-shift: $(SCAN_LAYOUT).odb
	SCAN_DEF=$(SCAN_LAYOUT).def SCAN_REPORT=$(FLOW_DIR)/scan_chains.rpt \
	SCAN_OUT=$(SCAN_DIR) $(SCAN_SHIFT)

# The check must fail on a copy of the final design with two chains spoiled
test-scan-shift: $(SCAN_LAYOUT).odb
	@mkdir -p $(SCAN_DIR)
	@if SCAN_DEF=$(SCAN_LAYOUT).def SCAN_REPORT=$(FLOW_DIR)/scan_chains.rpt \
	    SCAN_OUT=$(SCAN_DIR)/spoiled SCAN_EDIT=tests/cases/scan_shift_bad.tcl \
	    $(SCAN_SHIFT) > $(SCAN_DIR)/spoiled.log 2>&1; then \
	    echo "scan shift check passed a spoiled design"; exit 1; \
	else \
	    grep 'FAIL' $(SCAN_DIR)/spoiled.log; \
	fi

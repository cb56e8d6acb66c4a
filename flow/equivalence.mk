# Equivalence of the last netlist of the flow (the routed design after fill) with the RTL
# Included by the Makefile once FLOW_DIR, SYNTH_DIR and RTL are set. EQUIV_DESIGN takes
# a layout database or a Verilog netlist.

EQUIV_DESIGN ?= $(BUILD)/route/final.odb
EQUIV_INPUTS = EQUIV_SOURCES="$(RTL)" EQUIV_HINTS=$(SYNTH_DIR)/stages

.PHONY: equivalence test-equivalence

equivalence: $(EQUIV_DESIGN)
	@$(EQUIV_INPUTS) $(RUN_EQUIV) $(EQUIV_DESIGN)

# The check must find the gate changed in a copy of the netlist, and say so with exit 1
# rather than by running out of time or refusing its inputs.
test-equivalence: $(EQUIV_DESIGN)
	@status=0; \
	EQUIV_RUN=spoiled $(EQUIV_INPUTS) $(RUN_EQUIV) $(EQUIV_DESIGN) tests/cases/equivalence_bad.tcl || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "equivalence check ended with $$status on a spoiled netlist, where 1 was expected"; exit 1; \
	fi

# Column gates of the derivative's engine: the gate bench on its engine, and on spoiled
# copies, each of which must fail on the bench's gate check (a GATE MISMATCH line and
# exit status 1) rather than pass, fail to build or run out of time.

LP_GATE_DIR = $(LP_DIR)/unit/gates
LP_GATE_BENCH = tests/unit/lp/solver_engine_gates.sh
LP_GATE_RTL = gf_mul.sv gf_inverse.sv clock_gate.sv solver_engine.sv
LP_GATE_CASES = tests/cases/lp_gate_early.sed tests/cases/lp_gate_late.sed \
                tests/cases/lp_gate_normalize.sed

.PHONY: lp-gate-test test-lp-gate

lp-gate-test: lp-source
	@mkdir -p $(LP_GATE_DIR)
	@BUILD_DIR=$(CURDIR)/$(LP_GATE_DIR)/bench bash $(LP_GATE_BENCH) $(CURDIR)/$(LP_SRC)/rtl \
	    > $(LP_GATE_DIR)/bench.log 2>&1 || { tail -n 20 $(LP_GATE_DIR)/bench.log; exit 1; }; \
	 tail -n 1 $(LP_GATE_DIR)/bench.log

# Each case is a sed script (.sed) or a python script (.py, given the file to edit in
# place) applied to a copy of the derivative's solver_engine.sv.
test-lp-gate: lp-source
	@set -u; for edit in $(LP_GATE_CASES); do \
	    name=$$(basename $${edit%.*}); dir=$(CURDIR)/$(LP_GATE_DIR)/$$name; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; \
	    for file in $(LP_GATE_RTL); do cp $(LP_SRC)/rtl/$$file $$dir/rtl/; done; \
	    case $$edit in \
	        *.sed) sed -i -f $$edit $$dir/rtl/solver_engine.sv ;; \
	        *.py) python3 $$edit $$dir/rtl/solver_engine.sv ;; \
	        *) echo "$$edit: neither .sed nor .py"; exit 1 ;; \
	    esac || { echo "$$name: $$edit failed"; exit 1; }; \
	    if cmp -s $(LP_SRC)/rtl/solver_engine.sv $$dir/rtl/solver_engine.sv; then \
	        echo "$$name: $$edit did not change solver_engine.sv"; exit 1; \
	    fi; \
	    diff $(LP_SRC)/rtl/solver_engine.sv $$dir/rtl/solver_engine.sv > $$dir/edit.diff; \
	    status=0; \
	    BUILD_DIR=$$dir/build bash $(LP_GATE_BENCH) $$dir/rtl > $$dir/bench.log 2>&1 || status=$$?; \
	    verdict=$$(tail -n 1 $$dir/bench.log); \
	    first=$$(grep -m 1 -E '^(GATE MISMATCH|[A-Z]+ ERROR)' $$dir/bench.log || true); \
	    if [ $$status -eq 0 ]; then \
	        echo "$$name: the gate bench passed a spoiled engine: $$verdict"; exit 1; \
	    elif [ $$status -ne 1 ]; then \
	        echo "$$name: the gate bench ended with $$status, not a gate failure: $$verdict"; exit 1; \
	    fi; \
	    case "$$first" in "GATE MISMATCH"*) ;; *) \
	        echo "$$name: the spoiled engine failed, but not first on the gate check: $$first"; exit 1 ;; \
	    esac; \
	    case "$$verdict" in *": 0 gate mismatches"*|FAIL*"ran over"*) ;; "FAIL "*" gate mismatches"*) verdict_ok=1 ;; esac; \
	    [ "$${verdict_ok:-}" = 1 ] || { echo "$$name: no gate failure in the verdict: $$verdict"; exit 1; }; \
	    verdict_ok=; \
	    echo "$$name: $$first"; echo "$$name: $$verdict"; \
	done

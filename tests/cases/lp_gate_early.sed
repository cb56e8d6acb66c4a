# Spoils the low-power solver engine for tests/unit/lp/solver_engine_gates.sh: column
# gate 9 takes the live bit of column 8, so it shuts from the first cycle of step 9,
# a step before its time (make test-lp-gate).
s/\.enable(ring_enable && live\[j\]),/.enable(ring_enable \&\& (j == 9 ? live[8] : live[j])),/

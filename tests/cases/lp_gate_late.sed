# Spoils the low-power solver engine for tests/unit/lp/solver_engine_gates.sh: column
# gate 20 takes the live bit of column 21, so it stays open through step 21, a step
# after its time; the solutions stay right (make test-lp-gate).
s/\.enable(ring_enable && live\[j\]),/.enable(ring_enable \&\& (j == 20 ? live[21] : live[j])),/

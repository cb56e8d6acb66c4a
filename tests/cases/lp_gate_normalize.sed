# Spoils the low-power solver engine for tests/unit/lp/solver_engine_gates.sh: column
# gate 17 also opens in the first normalize cycle, when the ring must stand still
# (make test-lp-gate).
s/\.enable(ring_enable && live\[j\]),/.enable((ring_enable || (j == 17 \&\& first_normalize)) \&\& live[j]),/

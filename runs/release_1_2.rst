Release 1.2: sign-off from a fresh clone
========================================

All four databases were rebuilt from a fresh clone of commit 356c9d1 and
judged there by the sign-off command with its release bars. The clone had
its own build folder and the lock beside it, an empty HOME, and an unchanged
working tree throughout (``git status`` empty after the run).

::

    make signoff SIGNOFF="signoff run signoff/colorado_fei.toml -j 8 --release"

One call built the frozen database, the kit-update ECO database with its
spares and the metal-only change as for release 1.1, each with its own
checks and its release run, and then the low-power derivative: its flow on
the updated kit to GDS and final timing, its floorplan, final and
clocked-spare checks, banned cells, feed points, the same floorplan as
colorado_fei, the four-state runs of the RTL and the netlist, scan shift
and equivalence, and the release run of signoff/colorado_fei_lp.toml. It
ended with exit 0 after 111 minutes (signoff 1.6d, 8 threads), beside a
clean-clone CI run of the same commit that took the machine's other half.

==========================================  ==============  ==========
step                                        start (UTC)     time
==========================================  ==============  ==========
frozen database, synthesis to GDS           08:40           5 minutes
own checks, release run, colorado_fei       08:45           22 minutes
ECO database, release run                   09:07           23 minutes
metal change, release run                   09:30           28 minutes
derivative, synthesis to GDS                09:58           5 minutes
own checks, release run, colorado_fei_lp    10:03           28 minutes
==========================================  ==============  ==========

Verdicts
--------

::

    SIGNOFF PASS colorado_fei: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorado_fei_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorado_fei_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorado_fei_lp: 31 passed; not applicable: rebuilt, levels, faults

In each run the record check measured every recorded figure equal to
runs/signoff.csv (19 of 19 items each). signoff/pending is empty and
``signoff lock`` passes.

================================  =========  ===========  =============  ==========
figure                            frozen     ECO          metal          derivative
================================  =========  ===========  =============  ==========
setup, slow corner (ns)           +0.210     +0.204       +0.204         +0.225
hold, fast corner (ns)            +0.067     +0.077       +0.077         +0.075
power on the workload (mW)        199.11     203.31       203.17         149.57
IR drop, VDD                      0.136%     0.139%       0.139%         0.126%
miscorrect interval x engines     931        931          931            931
mutants, control mutants          29/30,     29/30,       29/30,         30/30,
                                  18/20      18/20        18/20          19/20
================================  =========  ===========  =============  ==========

The slack of every mode and corner of the derivative is that of lp-1
(runs/lp_1.rst); the released databases read as in runs/release_1_1.rst.
The command's equivalence check passed on all four with the notes of
runs/release_1_1.rst; the project's own check of each final netlist ended
with a checked proof.

The four final DEFs of the clone:

====================================  ================================
database                              MD5 of final.def
====================================  ================================
frozen (build/route)                  103e24dfa09a5f56a879cf2ff6f1eb2e
ECO (build/eco)                       94eb3606e7c28c7707ce88cb2029d005
metal (build/metal)                   d22aa5acecdd99e1518afa0d99d17009
derivative (build/lp/route)           dfeef58d1bf2bec819c7d3e98c04f3df
====================================  ================================

The first three are release 1.1's (``make check-released`` holds them), and
the derivative's equals that of the working tree's lp-1 run.

CI
--

A clean clone of the same commit, with an empty HOME and the lock beside
it, ran ``bash .ci/run``: ``make check`` passed all 62 steps in 68 minutes,
while the release run above shared the machine. The derivative's part (its
source, benches, function checks, flow to GDS and final timing, its own
checks and the command's layout checks) and the check of the released
checksums came after the released databases, within the 150 minutes that
design review R17 allows.

Not run
-------

The kit's deck of extra rules and its density rules on the derivative's
layout (runs/drc_extra.rst), the shift mode's crossings, and idle or
all-engines-busy power.

Release 1.1: sign-off from a fresh clone
========================================

All three databases were rebuilt from a fresh clone of commit 3a99cf1 and
judged there by the sign-off command with its release bars. The clone had
its own build folder, nothing of the working tree's build, and an unchanged
working tree throughout (``git status`` empty after the run).

::

    make signoff SIGNOFF="signoff run signoff/colorado_fei.toml -j 8 --release"

One call built the frozen database from the committed files, ran the
project's own checks and the release run of signoff/colorado_fei.toml; then
built the kit-update ECO database with its spares, checked it for banned
cells and equivalence and ran the release run of
signoff/colorado_fei_eco.toml; then applied the functional change to a copy
of the sources, made the metal-only change on the ECO database, checked it
for banned cells, equivalence and scan shift and ran the release run of
signoff/colorado_fei_metal.toml. It ended with exit 0 after 86 minutes
(signoff 1.6d, 8 threads).

=======================================  ==============  ==============================
step                                     start (UTC)     time
=======================================  ==============  ==============================
frozen database, synthesis to GDS        21:01           8 minutes
own checks of the frozen database        21:07           3 minutes
release run, colorado_fei                21:10           23 minutes
ECO database, own checks                 21:33           2 minutes
release run, colorado_fei_eco            21:35           23 minutes
metal change, own checks                 21:58           4 minutes
release run, colorado_fei_metal          22:02           25 minutes
=======================================  ==============  ==============================

Verdicts
--------

::

    SIGNOFF PASS colorado_fei: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorado_fei_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorado_fei_metal: 31 passed; not applicable: rebuilt, levels, faults

In each run the record check measured all 19 recorded figures of its
configuration again equal to runs/signoff.csv (slacks, areas, cell and
endpoint counts, exceptions, power, wire length, the bench's intervals), so
the fresh clone gave the figures of the recorded runs of this tree: release
1.0's for the frozen database, spares-1's for the ECO database and
metal-1's for the metal database. signoff/pending is empty. As in release
1.0, the command notes in each run that it leaves the kit's extra DRC rules
and density out at this size, and checks the SRAM macros as black boxes.

The project's own checks in the same call:

* frozen database: floorplan and scan targets at the start of placement,
  after placement and on the final design; feed points of
  signoff/power_sources.toml; four-state reset run; scan shift of the final
  netlist, 16 chains passed; equivalence with the RTL;
* ECO database: 0 banned instances in its netlist (15,765 in the frozen
  one), the one-of-each swap proved equal, the ECO netlist equivalent to the
  RTL (20 s);
* metal database: 0 banned instances; equivalent to the patched RTL (22 s);
  scan shift of the metal netlist against the order traced from its DEF,
  16 chains passed, 0 flops out of place.

Figures
-------

From the report of each release run (build/signoff/full, eco_full and
metal_full of the clone).

================================  =================  =================  =================
figure                            colorado_fei       colorado_fei_eco   colorado_fei_metal
                                  (frozen)           (with spares)      (metal change)
================================  =================  =================  =================
setup, func slow / typ / fast     +0.210 / +1.551 /  +0.204 / +1.524 /  +0.204 / +1.524 /
                                  +2.048 ns          +2.035 ns          +2.035 ns
setup, shift slow / typ / fast    +1.799 / +3.490 /  +1.653 / +3.409 /  +1.653 / +3.408 /
                                  +4.455 ns          +4.410 ns          +4.410 ns
hold, func slow / typ / fast      +0.270 / +0.158 /  +0.310 / +0.169 /  +0.310 / +0.169 /
                                  +0.079 ns          +0.077 ns          +0.077 ns
hold, shift slow / typ / fast     +0.270 / +0.146 /  +0.310 / +0.169 /  +0.310 / +0.169 /
                                  +0.067 ns          +0.077 ns          +0.077 ns
clock skew (clk), clock slew      0.253 ns, 73 ps    0.299 ns, 79 ps    0.299 ns, 79 ps
IR drop VDD                       0.136%             0.139%             0.139%
power (workload, typical)         199.11 mW          203.31 mW          203.17 mW
logic cells (synthesis), placed   93,497, 117,118    93,497, 118,507    93,525, 118,507
utilization                       69.5%              71.0%              71.0%
wire length, vias                 5.94 m, 880,106    6.18 m, 903,368    6.18 m, 903,390
router violations, DRC main       0, 0               0, 0               0, 0
frozen check                      not applicable     7 of 7             6 of 6
cells added / resized / moved     -                  1,269 / 15,857 /   0 / 0 / 0
                                                     11,991
nets routed again                 -                  29,825             9
coverage, lines / branches        100% / 99.65%      100% / 99.65%      100% / 99.65%
mutants, control mutants          29/30, 18/20       29/30, 18/20       29/30, 18/20
bench intervals, engines          465.5 / 272, 2     465.5 / 272, 2     465.5 / 272, 2
================================  =================  =================  =================

The ECO database's [frozen] table starts at the frozen database and names
the spares under except. Against the frozen database, the ECO database
holds 1,389 new instances that are not fill: the 1,260 spares and the
repair's 129 buffers (sg13g2_buf_1), counted from the two instance lists
that the check wrote. The check reports 1,269 added cells, which is those
1,389 less the clusters' 120 spare diodes (sg13g2_antennanp). The diodes are
in the check's own instance lists of the final layout (frozen/final.txt and
frozen/final.v of the run folder) and placed (placed_cells counts them), but
not among the added cells; sg13g2_antennanp is the one new master whose LEF
class is CORE ANTENNACELL, as fill is CORE SPACER, so the command counts
diodes apart from logic. The metal database's [frozen] table starts at the
ECO database's final layout and keeps ports, pins, pin order, outline,
base_layers and clock_tree: no cell was added, removed, resized or moved,
and 9 nets were routed again. The size check counts logic cells in the
synthesized netlist that the configuration names, buffers and ties aside:
for the metal database that is the patched RTL's synthesis (98,354 cells,
93,525 without buffers and ties, against 98,397 and 93,497), while its
layout holds the ECO database's cells unchanged.

The three surviving mutants are those of release 1.0 (26, 99 and 109);
runs/verification.rst keeps the argument for each.

Later commits
-------------

Commit 20f434f added the metal change's antenna repair by spare diodes
(runs/metal_1.rst), which takes no diode in this change. A ``make check``
of commit c91925a in a clean clone with an empty HOME, through the CI
script, passed all 42 steps in 50 minutes and built the three final DEFs
byte for byte as the release run did; the same at commit ce97de0 passed
again in 46 minutes with the same metal DEF:

====================  ================================
database              MD5 of final.def
====================  ================================
frozen (build/route)  103e24dfa09a5f56a879cf2ff6f1eb2e
ECO (build/eco)       94eb3606e7c28c7707ce88cb2029d005
metal (build/metal)   d22aa5acecdd99e1518afa0d99d17009
====================  ================================

Equivalence
-----------

Two checks compare each final netlist with its RTL. The project's own
(``make equivalence``, ``eco-equivalence``, ``metal-equivalence``) ends
EQUIVALENT only when its proof checker has accepted the certificate, and its
log says so. The sign-off command's equiv check passed in every release run,
but with the note that it is not a full proof: 33 to 35 of its 83,574
compare points (Chien lane roots and key-equation discrepancies among them)
rest on 20,000 random cycles. Where these records say that the command's
check passed, that is what it showed.

Not run by the sign-off command
-------------------------------

The kit's extra DRC rules and its density rules, which the configurations
leave out at this size, and the shift mode's crossings, which the command
does not search. runs/drc_extra.rst records the kit's deck on the release
1.0 layouts, and what of it ran on the release 1.1 layouts.

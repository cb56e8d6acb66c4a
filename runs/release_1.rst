Release 1.0: sign-off from a fresh clone
========================================

Both databases were rebuilt from a fresh clone of commit 82fe0f6 and judged
by the sign-off command there: first a whole recorded run of each
configuration through ``make signoff``, then the release run of each. The
clone had an unchanged working tree throughout (``git status`` empty), its
own build folder, and nothing of the working tree's build.

Rebuild
-------

``make signoff`` built the frozen database from the committed files (flow
stages from synthesis to GDS, 12 minutes on 8 threads), then the kit-update
ECO database on it (the ECO, fill and GDS, 3 minutes). The frozen final DEF
is byte for byte that of the working tree's closure-1 build, and the ECO's
final DEF that of its eco-1 build; both GDS files equal the working tree's
record for record, apart from the dates that the GDS writer stamps in its
library and structure headers.

The first call of ``make signoff`` asked for a recorded release run, which
the command refuses (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), so it stopped after the build
and the project's own checks. The second call, with ``--record`` alone,
found every stage's inputs unchanged and went on.

Recorded run
------------

::

    make signoff SIGNOFF="signoff run signoff/colorado_fei.toml -j 8 --record"

The project's own checks passed: the floorplan and scan targets on the start
of placement, the placed design and the final design (16 chains, 15 on clk
and 1 on cfg_clk, none ending on a synchronizer's first stage); the feed
points of signoff/power_sources.toml against the layout's grid (662 VDD and
635 VSS points); the four-state reset run (in_ready 1, out_valid 0, reg_ack
0); the scan shift through every chain of the final netlist with each
flop's position against the traced order (16 passed); equivalence of the
final netlist with the RTL (45 s). For the ECO database, the banned-cell
check found 0 banned instances in the ECO netlist and 15,765 in the frozen
one, the one-of-each swap proved equal, and the ECO netlist is equivalent
to the RTL.

::

    SIGNOFF PASS colorado_fei: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorado_fei_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen configuration's run took 41 minutes and the ECO's 46, one after
the other, beside runs of the kit's DRC deck (runs/drc_extra.rst). The
record, runs/signoff.csv, came out unchanged: every recorded figure equals
that of the third whole run and of the ECO's run.

================================  =====================  =====================
figure                            frozen (closure-1)     ECO (updated kit)
================================  =====================  =====================
setup, func slow                  +0.210 ns              +0.209 ns
setup, func typ / fast            +1.551 / +2.048 ns     +1.524 / +2.036 ns
setup, shift slow / typ / fast    +1.799 / +3.490 /      +1.656 / +3.410 /
                                  +4.455 ns              +4.411 ns
hold, func slow / typ / fast      +0.270 / +0.158 /      +0.312 / +0.170 /
                                  +0.079 ns              +0.075 ns
hold, shift slow / typ / fast     +0.270 / +0.146 /      +0.312 / +0.170 /
                                  +0.067 ns              +0.075 ns
clock skew (clk), clock slew      0.253 ns, 73 ps        0.303 ns, 78 ps
IR drop VDD / VSS                 0.136% / 0.111%        0.139% / 0.117%
power (workload, typical)         199.1 mW               203.3 mW
cells placed, utilization         117,118, 69.5%         117,245, 70.7%
wire length, router violations    5.94 m, 0              6.17 m, 0
DRC main rules, LVS, antennas     clean                  clean
mutants, control mutants          29/30, 18/20           29/30, 18/20
coverage, lines / branches        100% / 99.65%          100% / 99.65%
frozen items (ECO)                                       6 of 6, 0 changes
================================  =====================  =====================

The ECO's [frozen] check counted 127 cells added, 15,826 resized (the
15,765 swaps and 61 sizings), 11,944 moved and 29,395 nets routed again,
with no change to ports, logic, clock tree, pins, pin order or outline.

The three surviving mutants are those whose arguments runs/verification.rst
keeps (26, 99 and 109).

Release runs
------------

::

    signoff run signoff/colorado_fei.toml -j 8 --release -D layout=build/route --out build/signoff/release
    signoff run signoff/colorado_fei_eco.toml -j 8 --release --out build/signoff/eco_release

::

    SIGNOFF PASS colorado_fei: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorado_fei_eco: 31 passed; not applicable: rebuilt, levels, faults

Both release runs passed with every check of the recorded runs and the
record check besides: each of the 19 recorded figures of each configuration
(slacks, areas, cell and endpoint counts, exceptions, power, wire length,
the bench's intervals) was measured again equal to runs/signoff.csv. Their
figures are those of the table above. The frozen configuration's run took
45 minutes and the ECO's 46.

In a release of over 10,000 cells the command leaves the kit's extra DRC
rules out and does not check density, as it notes in both runs; it checks
the SRAM macros as black boxes (the kit's cells). The release runs were not
recorded: the command compares a release with the record and refuses to
write one in the same run.

Not run by the sign-off command
-------------------------------

The kit's extra DRC rules and its density rules, which the configurations
leave out, and the shift mode's crossings, which the command does not
search. runs/drc_extra.rst records the runs of the kit's deck outside the
command.

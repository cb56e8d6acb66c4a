Low-power derivative: first layout and sign-off (lp-1)
======================================================

colorado_fei_lp is release 1.0's function with 65 more clock gates, built on
the updated kit from synthesis on in colorado_fei's outline (specification,
"Release 1.2: a low-power derivative"). This run built it in the working
tree at commit 179f2ad and judged it with the whole sign-off command:

::

    make lp-gds lp-final-timing
    signoff run signoff/colorado_fei_lp.toml -j 8 --record --out build/signoff/lp_full

::

    SIGNOFF PASS colorado_fei_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The run recorded the configuration's 17 figures into runs/signoff.csv
(commit 356c9d1), since the configuration had none yet. The goals check
passed with power_mw 149.57 mW against the goal of 170 mW, die area
4,983,250 um2, the flagged interval 272 and the miscorrect interval times
engines 931. The before column below is colorado_fei_eco's release run of
release 1.1 (runs/release_1_1.rst), the database that the derivative
replaces.

Power
-----

``make power-report-eco`` and ``make power-report-lp`` charge the two runs'
per-instance tables to units and kinds (scripts/power_report.py; its total
equals each run's power_mw, and ``make test-power-report`` shows it failing
on a cut row, a wrong total and a cut activity line). mW at the typical
corner on the workload's 145.3 us.

===================  ==========  ==========  =========
kind                 before      after       change
===================  ==========  ==========  =========
register clock pins  109.35      67.17       -42.18
register data        29.47       32.19       +2.72
combinational        17.16       16.68       -0.48
clock tree           43.93       30.14       -13.80
macros               3.40        3.40        0.00
total                203.31      149.57      -53.74
===================  ==========  ==========  =========

=====================================  ======  ======  =======  ==========
unit                                   before  after   change   expected
=====================================  ======  ======  =======  ==========
engine rings, both                     94.31   65.81   -28.50   -31
engine rings' clock subtrees, both     23.68   12.17   -11.51   -11
selector map                           4.10    0.98    -3.11    about -10
injector (staged records)              5.17    1.85    -3.32    for the
streams (output FIFO)                  4.37    2.89    -1.48    five, and
selector builder                       2.49    0.65    -1.84    -2 for
control (request fields)               3.80    1.90    -1.90    their
                                                                leaves
spare flops on the clock tree          0.00    0.43    +0.43    under 1
=====================================  ======  ======  =======  ==========

The rings' saving comes in a little under the specification's 31 mW, which
charged every edge taken away at the whole clock-pin figure; the live
columns' data now toggles on fewer clocked edges, so their register data
rises by 2.7 mW. The five groups outside the engines gave 11.7 mW in their
units and 3.4 mW more in their leaves (the clock tree by unit of its sinks),
against about 10 and 2 mW expected. Everything else stays within 0.3 mW of
colorado_fei_eco's figure but for the shared clock trunk, which rises from
4.45 to 6.10 mW with the buffers above the 65 new gates.

Timing
------

===============  ======================  ======================
scene            before setup / hold     after setup / hold
===============  ======================  ======================
func slow        +0.204 / +0.310         +0.225 / +0.305
func typ         +1.524 / +0.169         +1.441 / +0.168
func fast        +2.035 / +0.077         +1.981 / +0.076
shift slow       +1.653 / +0.310         +1.745 / +0.305
shift typ        +3.409 / +0.169         +3.480 / +0.168
shift fast       +4.410 / +0.077         +4.466 / +0.076
===============  ======================  ======================

The final-timing stage (OpenSTA on the per-corner extraction of the final
DEF) read +0.225 ns and +0.075 ns too. Two earlier layouts of the
derivative read +0.027 and +0.039 ns of setup at the slow corner, on the
factor select (g_engine[0].u_engine.column[3] to factor[7]), while the
placement stages still estimated wires with the platform's RC; with the
raised capacitance read there too (design review W2) the repairs before the
tree saw the slow paths, and the same path met with margin.

Clock tree
----------

The tree builds one subtree under each of the 62 ring gates (30 column
gates and the ring gate of each engine), each with its 290 flops. At the
slow corner the gates' own clock pins are reached 1.22 to 1.39 ns after the
clock port and their flops 1.88 to 2.02 ns after it, with at most 62 ps
between a gate's flops; at the fast corner 0.52 to 0.59 and 0.79 to
0.86 ns (``make clock-report-lp``, build/views/lp/clock_report.txt).

=========================================  ===================  ===================
clk, all registers                         before               after
=========================================  ===================  ===================
registers (slow)                           26,916               27,041
arrival, slow corner (clock report)        1.886 to 2.151 ns    1.857 to 2.105 ns
spread, slow / fast                        0.265 / 0.089 ns     0.248 / 0.090 ns
mean arrival, slow / fast                  1.971 / 0.817 ns     1.946 / 0.819 ns
sign-off's clock skew                      0.299 ns             0.229 ns
sign-off's largest clock slew              79 ps                69 ps
=========================================  ===================  ===================

The mean clk arrival, which the chip's own tree balances against, moves by
25 ps at the slow corner and 2 ps at the fast one.

Layout
------

=================================  ======================  ======================
figure                             colorado_fei_eco        colorado_fei_lp
=================================  ======================  ======================
cells from synthesis               98,397                  97,452
logic cells (buffers, ties aside)  93,497                  92,449
registers                          26,995                  27,055
placed cells (fill aside)          118,507                 120,177
cell area                          2,660,524 um2           2,640,543 um2
utilization at the start           66.0% (frozen netlist)  66.6%
utilization, final                 71.0%                   70.6%
wire length                        6,181,615 um            6,155,008 um
vias                               903,368                 911,311
router violations                  0                       0
IR drop, VDD                       0.139%                  0.126%
=================================  ======================  ======================

The plan expected a start near 67.3% from the kit update's drive-2 NAND and
NOR cells (design review R16). The floorplan check measured 66.6%: with the
small NAND and NOR cells barred, synthesis gave 945 fewer cells, and the
five gates outside the engines took the hold multiplexers of 2,224 flops
away. The check's 66 +/- 1
rule holds, so it was not changed. The 60 added registers are the two
engines' live bits.

Global route ended with no overflow. With the frozen flow's reserve, one to
three gcell edges stayed a track over their adjusted capacity with free
tracks left, at the mouth of the rx2 and rx3 pin channel and in the strip
west of rx1 and rx2, after the timing repair or before it; the derivative
keeps 5% on Metal2 and none above (lp/lp.mk). The ECO stage's repair routed
six in_desc port nets to repair buffers over long Metal5 wires, which broke
the antenna rule (ratio up to 676 against 200) while the router reported no
violation; the stage now gives each named gate a diode and routes the net
again, and fails on any antenna violation left. Six diodes went in and the
check found none after one round. The released databases' final DEFs kept
their checksums through that change (``make check-released``).

The same outline, macro places, pins and their order and supply grid as
colorado_fei: ``make lp-same-floorplan`` (12 macros, 1,149 pin lines and
95,424 grid lines equal) and the [frozen] check (ports, pins, pin order,
outline). Feed points: ``make lp-power-sources`` gave signoff/power_sources.toml
again. Banned cells: 0 (``make lp-check-banned``).

Spare cells
-----------

66 clusters, 1,386 spare cells: the 60 of release 1.1 on the same grid,
channels and units, and six packed into the outer ends of the channels that
open onto the strips beside the SRAM columns (design review W1). ``make
lp-spare-report``:

::

    total                  1386 in 66 clusters
    largest Manhattan distance from a logic cell to the nearest cluster    307 um (cell at 2357 503, cluster tx23)
    largest Manhattan distance from a logic cell to the nearest spare flop 323 um (cell at 2409 465)

The farthest cells lie just above tx2, where the grid point falls inside the
SRAM's keep-out; with only the 60 clusters the largest distance was 530 um,
in the strip west of the receive SRAMs. Every spare flop is a sink of an
ungated leaf of its own clock (clk, cfg_clk in the register port's cluster)
with RESET_B, D, SCD and SCE tied low: ``make lp-check-final`` passes 66 of
them, and ``make test-lp-check-spares`` fails on a copy with spare_2_3's
flop moved behind g_engine[0]'s column 3 gate. The four-state netlist run
checked 1,320 spare outputs, none unknown after reset.

Function and equivalence
------------------------

* The locked bench on the patched copy: 16 of 16 runs, bench_flagged_interval
  272, miscorrect interval 465.5 with 2 engines (931).
* Mutants 30 of 30 and 19 of 20 in control logic (survivor 100, a stuck
  write enable of a send SRAM's wrapper); coverage 100% of lines and 99.65%
  of branches.
* ``make lp-gate-test``: 34 solutions, 37,701 cycles, every gate's enable
  and gated clock in every cycle, 8 resets in mid-solve. ``make
  test-lp-gate`` fails on a gate that closes a step early (3,726
  mismatches), one that stays open a step late (3,489 mismatches, all
  solutions right) and one that opens in the first normalize cycle.
* ``make lp-four-state`` and ``make lp-four-state-netlist``: passed, with
  scan_out listed as before.
* ``make lp-scan-shift``: 16 chains passed (15 on clk, 1 on cfg_clk),
  1,899 shift cycles.
* ``make lp-equivalence``: EQUIVALENT, the proof checker accepting the
  certificate (19 s). The sign-off command's equiv check passed, compared
  with scan_en = 0 and scan_out left out; in this run it gave no note of
  compare points resting on random cycles (an earlier layout's run named
  20 of 83,754).
* Views: ``make check-views-lp`` passed on every view of the derivative.

Not done
--------

The kit's extra DRC rules and density rules were not run on this layout.
No metal-only change has been tried on the derivative, whose global route
keeps less reserve (design review W8). Idle and all-engines-busy power were
not measured.

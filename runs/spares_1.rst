Spare cells in the kit-update database
======================================

Release 1.1 puts spare cells into the kit-update ECO (specification,
"Release 1.1: spare cells and a metal-only change"). eco/spares.tcl places
them from eco/kit_update.tcl, after the banned cells are swapped and in the
same incremental routing round, before the router's repair; the frozen
database and its flow are unchanged.

The ECO run
-----------

``make kit-eco`` from the committed files, 4 threads (kit_eco stage 85 s,
finish 48 s):

=========================================  =====================  =====================
figure                                     ECO, release 1.0       ECO with spares
=========================================  =====================  =====================
spare cells                                0                      1,260 in 60 clusters
banned instances after                     0                      0
cells swapped                              15,765                 15,765
other cells added                          127                    129
cells moved only                           272                    309
design area, utilization                   3,452,185 um2, 71%     3,468,009 um2, 71%
router violations, antenna violations      0, 0                   0, 0
setup, func, slow (flow's extraction)      +0.283 ns              +0.285 ns
hold, fast (flow's extraction)             +0.075 ns              +0.099 ns
=========================================  =====================  =====================

The release 1.0 column is runs/kit_eco.rst. The "cells of another size"
figure of the new summary, 15,857, counts the 15,765 swaps with the repair's
92 resizes, where the release 1.0 record gave the repair's 61 alone.

The first try failed the placement check with the 126 cells of the six
channel clusters under the channels' hard placement blockage; the cluster's
box is now cut out of the blockage (design review V6). The legalizer moved
12 spare cells by up to 101 um (spare_0_5_sdfrbp_0) to free sites; the
cluster spread below includes them.

Spare report
------------

``make spare-report`` (scripts/spare_report.tcl) on the database above::

    sg13g2_a21oi_1 60, sg13g2_and2_2 60, sg13g2_antennanp 120, sg13g2_buf_4 60,
    sg13g2_inv_2 120, sg13g2_mux2_1 60, sg13g2_nand2_2 120, sg13g2_nor2_2 120,
    sg13g2_o21ai_1 60, sg13g2_or2_2 60, sg13g2_sdfrbp_1 60, sg13g2_tiehi 120,
    sg13g2_tielo 180, sg13g2_xor2_1 60
    total                  1260 in 60 clusters
    share of the cells   1.06 % (1260 of 118507, fill and SRAMs left out)
    share of the area    0.59 % (15676 of 2660524 um2)
    largest Manhattan distance from a logic cell to the nearest cluster    532 um (cell at 10 465, cluster rx45)
    largest Manhattan distance from a logic cell to the nearest spare flop 518 um (cell at 10 465)
    cluster spread (box width + height): median 79 um (5_0), largest 175 um (5_3, 80 x 94 um)
    clk      registers' clock arrival, slow corner, late: 1.980 to 2.258 ns
    cfg_clk  registers' clock arrival, slow corner, late: 0.377 to 0.380 ns

    cluster    kind   clock    net                         loads  arr (ns) dist (um)
    1_6        clock  clk      clknet_leaf_526_clk             3     2.122       490
    1_6        reset  clk      reset_tree_3982_net             7         -         5
    regs       clock  clk      clknet_leaf_525_clk             7     2.146       411
    regs       reset  clk      net40059                        5         -       143
    regs       clock  cfg_clk  clknet_leaf_1_cfg_clk           7     0.378       269
    regs       reset  cfg_clk  reset_tree_3862_net             7         -       192
    control    clock  clk      clknet_leaf_116_clk             7     2.099       426
    control    reset  clk      reset_tree_3932_net             7         -        10

(rows of three clusters of the 122 shown). Every recorded net has a free
load (7 loads at most). Of the 61 recorded clock nets, 29 lie more than
300 um from their cluster, 911 um at most, median 264 um; of the 61 reset
nets, 39 lie more than 300 um away, 1,895 um at most (design review V2).

Project checks on the database
------------------------------

* ``make eco-check-final``: the floorplan and scan check on the final
  layout passes, 0 flops without scan, 60 spare flops listed as tied off and
  held in reset, on no chain.
* ``make test-check-spares`` (tests/cases/check_floorplan_bad_spares.tcl,
  which takes a plain flop off its chain and clocks a spare flop): the check
  fails on both, as it must.
* ``make eco-four-state``: the kit-update netlist in the simulator with
  four-state values, 1,200 spare outputs checked, none unknown after reset.
  ``make test-eco-four-state`` ties one spare flop's RESET_B high in a copy of
  the netlist, and the run fails on that flop's Q and Q_N, as it must; the
  run with the design's reset left out (+no_reset) fails on the control
  outputs, while the spares, held by their own ties, stay known. scan_out is
  unknown after reset in this netlist as in the frozen one, since the chains
  end on registers without reset; it is listed, not checked.
* ``make check-banned``: 0 banned instances; ``make eco-equivalence``: the
  netlist is equivalent to the RTL.

Sign-off
--------

The whole sign-off of the kit-update database with its spares, from this
tree's build::

    signoff run signoff/colorado_fei_eco.toml -j 8 --record --out build/signoff/eco_full

ended, in 45 minutes::

    SIGNOFF PASS colorado_fei_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with its figures in runs/signoff.csv under colorado_fei_eco. Against the
release 1.0 sign-off of the same configuration (runs/kit_eco.rst):

===================================  ======================  ======================
figure                               ECO, release 1.0        ECO with spares
===================================  ======================  ======================
setup, func, slow                    +0.209 ns               +0.204 ns
setup, func, typical / fast          +1.524 / +2.036 ns      +1.524 / +2.035 ns
hold, fast (worst of both modes)     +0.075 ns               +0.077 ns
hold, func, slow                     +0.312 ns               +0.310 ns
power (workload, typical)            203.28 mW               203.31 mW
cell area                            2,644,710 um2           2,660,520 um2
wire length                          6,165,820 um            6,181,610 um
IR drop, VDD / VSS                   0.139% / 0.117%         0.139% / 0.117%
DRC main rules, LVS, routing         clean                   clean
mutants, coverage                    29/30, 18/20; 100%,     29/30, 18/20; 100%,
                                     99.65%                  99.65%
===================================  ======================  ======================

The [frozen] check passed on all seven items: ports, pins, pin order,
outline and clock tree unchanged, logic and clock tree each with 60 changes
that frozen.except allows (the spare flops, named spare_*), and every
except name matching a change. The constrained check passed with the 60
spare flops' clocks tied low (design review V1), electrical passed with the
tie cells at 8 loads at most (V7), placement passed with the channel
clusters (V6).

Probe of the recorded spare-flop nets
-------------------------------------

``make spare-flop-probe`` (eco/spare_flop_probe.tcl) copies the kit-update
database with spares into build/spare_probe and joins the spare flop of
three clusters to the clk leaf and the reset net that the spare report
records for them, as a fix that takes the flop would: cluster 2_3, whose
leaf lies 14 um away; 6_0, whose reset net lies 1,895 um away; and 6_4,
whose leaf lies 911 um away, the farthest. D and the scan inputs stay tied
low. The changed nets are routed again and the copy is timed on extracted
wires at the slow and fast corners (26 s, commit of this record)::

    registers' clk arrival, slow corner, late: 1.980 to 2.277 ns
    router violations 0
    slew, capacitance and fanout violations 0 0 0
    func_slow  setup wns   0.035   hold wns   0.300 (ns)
    shift_slow setup wns   1.634   hold wns   0.300 (ns)
    func_fast  setup wns   1.999   hold wns   0.099 (ns)
    shift_fast setup wns   4.426   hold wns   0.099 (ns)
    cells changed 0
    cluster  flop                 loads reset net            loads arr (ns) within slew (ns) wire (um) recovery
    2_3      spare_2_3_sdfrbp_0       8 net40035                 8    2.120    yes     0.096       306    2.614
    6_0      spare_6_0_sdfrbp_0       7 reset_tree_3962_net      8    2.133    yes     0.152      2586    2.124
    6_4      spare_6_4_sdfrbp_0       8 reset_tree_3962_net      8    2.311     no     0.304      3136    2.193
    typical corner: largest clock slew at a register 0.176 ns (u_selector.u_writer.rec_w_mask[18]$_DFFE_PP_/CLK)
    typical corner: clock slew at spare_2_3_sdfrbp_0 0.061 ns
    typical corner: clock slew at spare_6_0_sdfrbp_0 0.093 ns
    typical corner: clock slew at spare_6_4_sdfrbp_0 0.185 ns

(loads: sinks of the net with the spare flop; arrival and slew at the
flop's CLK, slow corner, late; wire: routed length of its clock and reset
nets; recovery: the worst slack at its RESET_B. The typical-corner lines come
from eco/spare_flop_typ.tcl, a session of its own on the probed copy.)

The near flop is clocked within the registers' spread. The 911 um wire on
clknet_leaf_292_clk makes the flop of cluster 6_4 arrive 34 ps after every
register, at 0.30 ns of slew, and slows the leaf's own registers: the worst
setup path, g_engine[1].u_engine.column[0] to inverse_input[0], now starts
at 2.275 ns with 0.298 ns of clock slew, and the design's worst setup slack
falls from +0.285 ns (the kit-update database in the same extraction) to
+0.035 ns. The spread's top moves from 2.258 to 2.277 ns for the same
reason. The reset nets took two new loads of 6_0 and 6_4 on
reset_tree_3962_net within its limit of 8, with recovery met by over 2 ns.
At the typical corner, where the clock-slew limit of 150 ps applies, the
same leaf gives 0.185 ns at the spare flop and 0.176 ns at a register that
it clocks (rec_w_mask[18]), over the limit; the same script on the
kit-update database itself, which the target runs too, gives 0.079 ns at
most (u_slots.fix_wdata_q[23]). The near and the 6_0 flops stay at 0.061 and 0.093 ns.
A fix that needs a register therefore takes a spare flop near a leaf with a
free load, or splits a nearer leaf (design review R10 and V2); a
connection through a spare buffer was not tried.
The sign-off command was not run on the copy.

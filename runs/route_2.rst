Routing runs 2: the SRAM pin channels
=====================================

The first routed layout (runs/signoff_first.rst) held the 524 read capture
flops in their pair's pin channel by inclusive regions. Global routing then
overflowed by 11,617 tracks at the channel mouths, the router detoured the
SRAM input nets round them, and sign-off read -2.768 ns of setup and 235
slew violations on those nets. A trial without the regions overflowed by
3,700 tracks, routed clean and missed setup by 0.325 ns at sign-off
(``signoff run ... --only slack,electrical,clocks`` on that trial layout: 7
endpoints, all capture flops of u_rx4 that the placer had left 100 um and
more from their pins).

These runs looked for the cause at global route and changed one thing at a
time. Each started from the same synthesized netlist; the placement runs
used four threads, and the figures are global route's own, before the router
took over. Overflow is in tracks, summed over the die; "setup" is the slow
corner's worst slack on the global routes after the stage's repair.

===  =======================================================  ========  ==========  ========
run  change                                                   overflow  wire (um)   setup
===  =======================================================  ========  ==========  ========
a    capture flops fixed in the two rows in front of their     12,737    11.14 M
     pins before global placement; pin channels held to
     30% density by partial blockages
b    a, with the record pair 200 um from the receive column   10,028    10.68 M
c    capture flops fixed as in a, no blockage                   3,550     9.05 M    -2.704
d    c, with the record pair 240 um higher                      3,509     8.96 M    -0.656
f    c, with 140 um pin channels                                3,269     9.07 M
g    f, record pair 150 um from the column, Metal3              1,684     9.04 M    -0.491
     adjustment 0.2 in place of 0.3
h    g's tree, Metal2 0.3 and Metal3 0.15                       1,208     9.03 M
i    g's tree, Metal2 0.2, Metal3 to Metal5 0.05 to 0.1           236     9.06 M    -0.543
j    g's tree, Metal2 0.15, Metal3 to Metal5 0.05                 141     9.07 M    -0.107
k    j with 200 congestion passes in place of 50                  120     9.08 M    -1.137
l    160 um pin channels, j's adjustments                          55     9.04 M    -0.053
===  =======================================================  ========  ==========  ========

What the runs showed:

* The blockages of a and b made things worse. They pushed the logic that
  wants to be near the SRAMs out to the channel mouths and into the 40 um
  strips under the south SRAMs, which are the places that the channel's
  nets must cross; routed wire grew by a fifth.
* Fixing the capture flops at their pins costs nothing in congestion
  (c against the trial's 3,700), and takes the read path out of the
  placer's hands.
* Moving the record pair up (d) changed nothing: the hot spot is inside the
  receive channel, in the last 100 um before its open end, and the overflow
  there is horizontal. Every gcell across the channel's height was one or
  two tracks short, on the pair's own nets: the capture flops' outputs
  (u_slots.u_rxN.rdata), the slot read mux (u_slots.window_word), the
  write-back data (u_slots.fix_wdata_q) and the receive descriptors.
* The layer adjustments decided most of the rest. The whole die used 19 to
  23% of its tracks in every run; the stock platform takes 0.05 off every
  layer, and the project's 0.4, 0.3, 0.1 and 0.1 had been set for router
  time. Run g, at 1,684 tracks of overflow, went through the router with no
  violation in 122 s (8 threads), so the adjustments were lowered towards
  the platform's, keeping 0.15 on Metal2, the pin layer.
* On the routed layout of g, sign-off's timing checks (``--only
  slack,electrical,clocks``) met setup and hold in both modes at every
  corner, and clocks passed; electrical failed on one capture flop's output
  at 319 fF against 300. The ECO stage now keeps 15% of each capacitance
  limit and 10% of each slew limit in hand.

The last overflow sits at the open end of the middle receive channel, where
the channel's nets leave. Two more runs looked at it:

===  =======================================================  ========  ==========  ========
run  change                                                   overflow  wire (um)   setup
===  =======================================================  ========  ==========  ========
m    l, with partial blockages at 40% over the last 100 um         23     9.14 M    +0.050
     of every channel's open ends only
n    m's tree with 100 congestion passes                           23
===  =======================================================  ========  ==========  ========

The committed flow (route-3 in runs/runs.csv) takes m's floorplan with the
mouths at 30%, on 8 threads as CI runs it: 82 tracks of overflow on 69
gcell edges remained, now just west of the mouth blockage. Overflow did not
reach zero in any run, so the global route stage lets up to 100 overflowing
places through (GRT_OVERFLOW_LIMIT, with its reason in flow/route.mk), and
the detailed route stage fails on any router violation.

The committed flow, stage by stage (8 threads, as CI runs it):

==================  =======  ===========================================================
stage               time     result
==================  =======  ===========================================================
clock trees         156 s    clk skew 0.151 ns at the registers, slew up to 93 ps;
                             setup +0.572 ns, hold +0.100 ns (estimated wires)
global route        98 s     82 tracks over on 69 places; setup +0.040 ns after repair
detailed route      91 s     0 router violations, 0 antenna violations
ECO                 55 s     extracted setup -0.239 ns before, +0.077 ns after one kept
                             round; hold +0.099 ns at the fast corner; 8 SRAM inputs
                             that coupling could push over their slew limit are left
fill, final         53 s     setup +0.077 ns, hold +0.099 ns, no slew, capacitance or
                             fanout violation in the flow's view; 70% utilization
==================  =======  ===========================================================

Sign-off read this layout 0.22 ns worse on three decoder paths (-0.148 ns,
runs/signoff_second.rst), so the ECO stage's setup margin of 0.05 ns is too
small for sign-off's view of coupling; that is the next change to the flow.

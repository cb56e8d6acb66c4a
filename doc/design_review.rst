Colorado-FEI design review
==========================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding
below was fixed in the plan, and the specification carries the fix. The last
column names the testbench run (tb/colorado_fei_tb.sv, by its +test name),
assertion or flow run that shows the case. A second reading of the plan later
added the findings S1 to S5.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Send slots handed out in the order that requests become ready. With one
       engine and M1, M2 (miscorrect) then F1 to F4 (flagged) back to back,
       F1 to F4 hold all four send slots while M2 waits for its solve, and
       in-order output never frees them. With two engines, M1 to M4 then F1, F2
       hang the same way.
     - high
     - Send slots, engines and pass-2 windows are granted in arrival order. A
       send slot is taken at a request's first pass 2.
     - Run order (both sequences, every frame out in order). Assertion in
       control that no send slot is held by a request younger than one that
       waits without a slot.
   * - R2
     - SRAM reads. The slow-corner access time is 5.26 to 5.50 ns (256x48) and
       5.13 to 5.2 ns (256x32), which leaves 0.2 to 0.3 ns after derate,
       uncertainty and setup, so no mux or adder can follow the read in the
       same cycle.
     - high
     - Every A_DOUT goes straight into a capture flop in the SRAM wrapper,
       placed in front of its A_DOUT pin and fixed there before global
       placement. The pipelines count the extra cycle.
     - Placed timing at the slow corner, per SRAM read path, in runs/.
       The floorplan check holds each capture flop near its macro's pins.
   * - R3
     - Area. One engine is at least 0.75 mm2, the cells 2.0 to 2.5 mm2. The
       first 2,440 x 1,745 um core started at 73 to 78%, and the engines did
       not fit the centre column.
     - high
     - The outline is sized from the first synthesis at 66% starting
       utilization. Engines may spill into the corridors of the macro columns.
     - First synthesis cell area per unit and the floorplan utilization in
       runs/. The floorplan check in CI.
   * - R4
     - One-sided resets on the register port. cfg_rst_n after the core's first
       synchronizer caught the request cleared the held address and data, so
       the core wrote 0 to address 0. rst_n after the acknowledge reached the
       outer side gave reg_ack with cleared read data.
     - medium
     - Held address, write flag, write data and read data have no reset and
       load only while their side is idle. Resets clear only request,
       acknowledge and handshake state. The outer side raises no request after
       cfg_rst_n until its synchronized acknowledge is low.
     - Runs cfg_reset and core_reset: each reset within one clk period of the
       request and of the acknowledge, then a read-back, and an access in the
       first cycle after each reset ends. The register port's unit bench.
   * - R5
     - Verdict width. Tag 8, class 2, a correction count of 4, a redraw count
       of 4 and three flags make 21 bits for a 16-bit verdict.
     - medium
     - The verdict is tag, class, three flags and a redraw count saturating at
       7. The correction count goes to the CORRECTED counter.
     - Run redraw: every verdict field against the model, with 8 and with 15
       forced disagreements.
   * - R6
     - A throughput limit tied to two engines fails a correct one-engine design
       and lets a three-engine design miss its rate.
     - medium
     - The CONFIG register reports ENGINES. The workload prints FIGURE engines
       and the goal is miscorrect_interval x engines at most 936.
     - Run workload and the sign-off goals check.
   * - R7
     - A zero seed is the stuck state of the shift register. Every draw repeats,
       no pattern completes and output stalls until reset.
     - low
     - Nonzero reset value, and a written zero stores 0x9E3779B9.
     - Run seed: zero written, then requests of every class.
   * - R8
     - The locked size ceiling (190,000 cells) read as the planned size would
       let 285,000 synthesized cells pass.
     - not a fault
     - The ceiling is for synthesis settings. The plan stays at 95,000, and
       ENGINES is set at the first synthesis to come nearest it.
     - First synthesis count per unit in runs/.
   * - R9
     - Records kept in ascending exponent meet the stream, which carries x^543
       first, in reverse. Read as stream indices they land at 543 - p, which is
       not a codeword, so every miscorrect check disagrees.
     - low
     - Records hold the stream index 543 - p in ascending order. The exponent
       is used only to build the system.
     - The model's test that every miscorrect pattern has zero syndromes. Runs
       classes and mixed, whose miscorrect requests finish with no redraw.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A redraw of a miscorrect request deadlocks against a younger request
       whose system the selector already holds, if a request counts as waiting
       for an engine before its system is drawn.
     - high
     - A request waits for an engine only once its system is drawn. The held
       system takes the next free engine, and the oldest redraw gets the
       selector next, ahead of first draws.
     - Run redraw, which after its case sets CHECK_FORCE to 3 and sends nine
       clean miscorrect requests back to back. Every frame must come out in
       order with its tag and class, the redraw counts must add up to 3 and
       DISAGREEMENTS must grow by 3. The testbench decodes each frame and
       expects 15 corrections beyond its 16 injected symbols. Run order.
   * - S2
     - A pause inside an input frame holds the decoder, which pass 1 fed
       straight from the port, and blocks every older request's check. A slow
       source also halves the rate.
     - high
     - Pass 1 starts after the frame's last word and reads the receive slot in
       one unbroken window.
     - Run mixed with in_valid gaps, and the throughput of run workload.
   * - S3
     - A seed written while older requests wait for their draw is used by them,
       so the same seed gives different patterns on a busy and an idle block.
     - medium
     - The seed is attached to the next request registered after the write.
       First draws go in arrival order, and redraws use each request's own
       state with a second generator.
     - Run seed (seed written between requests) against the model.
   * - S4
     - A broken input frame had no defined outcome, though a reset of the
       source in mid-frame produces one.
     - medium
     - Words before a start are discarded, and an early start, an early end or
       a missing end drops the frame, frees its slot and counts in
       FRAME_ERRORS.
     - Run errors, with FRAME_ERRORS read at the end.
   * - S5
     - A short core reset repeats an access that the outer side already saw
       acknowledged, and a second acknowledge can answer the next access.
     - medium
     - The core's reset is stretched by 16 clk cycles (100 ns), longer than
       four cfg_clk periods.
     - The register port's unit bench (short rst_n right after an acknowledged
       write) and run core_reset.

Release 1.1
-----------

Release 1.1 puts spare cells into the kit-update database and makes a
functional change in metal alone (specification, "Release 1.1: spare cells
and a metal-only change"). The plan of the release was reviewed for R10 to
R13. The specification's own plan for the release then had one independent
reading, apart from its writing, which worked its cases against the
kit-update database; V1 to V8 are what that reading found. The runs named here are
recorded in runs/spares_1.rst (the kit-update database with its spares) and
runs/metal_1.rst (the metal-only change).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R10
     - A spare flop clocked from the nearest clock-tree leaf can take a gated
       leaf (an engine's ring or pivot gate), a full leaf (8 sinks, so 9 after
       the fix), an SRAM tap that arrives early, or clk where the register
       port needs cfg_clk.
     - medium
     - A spare flop takes only an ungated register leaf of its own clock with
       a free load whose arrival lies in the registers' spread, and a reset
       leaf with a free load. The nearest such nets are recorded beside each
       cluster as it is placed; the register port's cluster records both
       clocks.
     - The spare report lists each cluster's recorded nets with sink counts
       (7 at most) and arrivals (runs/spares_1.rst). make spare-flop-probe
       joins the spare flops of clusters 2_3, 6_0 and 6_4 to their recorded
       nets on a copy: 0 router, slew, capacitance and fanout violations,
       recovery met; the near flop arrives within the registers' spread,
       the 911 um one 34 ps after it, and its leaf's clock slew reaches
       0.185 ns at the typical corner, over the 150 ps limit (see V2).
       Not shown: a fix that uses a spare flop through the sign-off
       command's electrical, clocks and equivalence checks, since the
       release 1.1 change needs no flop; that part stays open.
   * - R11
     - A fix goes out to a cluster and back; at the updated kit's
       capacitance it can add more than the +0.209 ns of slack that the
       kit-update database has, and a capture flop mid-way along an SRAM
       pair's pin channel is far from any grid cluster.
     - medium
     - The specification derives the slack that a fix needs through a near
       (60 um, 0.522 ns at worst) and a remote cluster (532 um, 3.152 ns at
       worst, 1.195 ns through the buffer) from the slow Liberty and the
       updated layer rules; one cluster stands in the middle of each of the
       six pin channels.
     - doc/spare_delay.txt (scripts/spare_delay.py); the spare report's
       largest distance, 532 um from a logic cell to a cluster; the
       metal-only change's paths before and after (runs/metal_1.rst).
   * - R12
     - Two cells of one type in a cluster get one name, which the database
       refuses; the off-grid clusters have no grid position; the cluster
       count was wrong.
     - low
     - Names carry an index (spare_ROW_COL_TYPE_N and spare_NAME_TYPE_N).
       The cluster is 21 cells (see V7).
     - The spare report's count by type: 1,260 cells in 60 clusters, against
       the specification's table.
   * - R13
     - With its clock tied low and its reset inactive, a spare flop keeps its
       power-up value, so a netlist run shows every spare output unknown.
     - low
     - The spare flop's RESET_B is tied low: it is held in reset with Q at 0
       until a fix connects it.
     - make eco-four-state on the kit-update netlist: 1,200 spare outputs
       checked, none unknown after reset; the same run fails with the reset
       left out (+no_reset).
   * - V1
     - A spare flop with its clock tied low might be read by the sign-off
       command as an unclocked register and fail its constrained check.
     - low
     - None needed: the command passes it.
     - The kit-update sign-off with spares: constrained passes with 60 tied
       spare flops.
   * - V2
     - The recorded clock and reset nets are often far from their cluster
       (clock nets more than 300 um away for 29 of 61, 911 um at most; reset
       nets up to 1,895 um), and the arrival condition excludes no leaf,
       since every register leaf arrives within the registers' spread.
     - medium
     - Listed as a weakness in the specification: a fix that takes a far
       spare flop routes that far or splits a nearer leaf. The arrival
       condition stays as a guard.
     - The spare report (runs/spares_1.rst). Not fixed. The spare-flop
       probe shows the cost: the leaf 911 um from cluster 6_4 takes the
       design's setup slack from +0.285 to +0.035 ns (flow's extraction)
       once a spare flop hangs on it, puts that flop's clock outside the
       registers' spread and the leaf's clock slew over its limit.
   * - V3
     - The delay of a fix must include the driver's extra delay and the slew
       that reaches the next stage, not only the spare's own delay.
     - medium
     - scripts/spare_delay.py includes the driving cell's growth (an
       sg13g2_nand2_2) and the next stage's growth at the arriving slew.
     - doc/spare_delay.txt columns driver and next; the paths that the
       metal-only change touched had 2.27 ns or more of slack before it.
   * - V4
     - A cluster legalized with every other cell held can scatter: its cells
       end far apart, which lengthens a fix that uses several of them.
     - low
     - Listed: the cluster's box (width plus height) is 79 um at the median
       and 175 um at most (cluster 5_3, 80 x 94 um).
     - The spare report's cluster spread line (runs/spares_1.rst). Not
       fixed.
   * - V5
     - The plan's fix names clusters regs0 and regs1, which the script does
       not make, and assumes the register port's cluster is the nearest one.
     - low
     - The clusters are named regs and control; the metal-only script takes
       the nearest spare of each type to the cells that it joins.
     - runs/metal_1.rst: the three spares taken and their distances.
   * - V6
     - The pin-channel middles are under a hard placement blockage, so a
       cluster put there fails the placement check.
     - high
     - The cluster's box is cut out of the blockage once its cells are
       placed (spare_carve in eco/spares.tcl).
     - The first kit-update run with spares failed check_placement with 126
       cells under the blockage; with the cut, placement passes at sign-off.
   * - V7
     - A cluster with one tiehi and one tielo drives 23 and 10 tied inputs,
       over the Liberty's fanout limit of 8.
     - medium
     - Five tie cells a cluster (three tielo, two tiehi): 21 cells, 1,260 in
       all, not the plan's 18 and 1,080.
     - The kit-update sign-off's electrical check passes with the spares.
   * - V8
     - A metal-only change can add a long new net that breaks an antenna rule,
       and the change cannot add a diode.
     - medium
     - The script checks each changed net for antenna violations and joins
       a failing one to the nearest free spare diode (two sg13g2_antennanp
       a cluster), then routes it again, for two rounds at most; what is
       left, or a violation on a net that it did not edit, stops it.
     - The metal-only run: 0 antenna violations, no diode taken; the
       sign-off antenna check of colorado_fei_metal. make test-metal-diode
       runs the same change with eco_config_rv8 repaired as if it had
       failed: spare_0_6_antennanp_0 joins it, 0 router and antenna
       violations, 0 cells changed, equivalent to the patched RTL; its
       check fails on the change without a diode. No real antenna miss was
       made: the test starts the repair from its net list, not from a
       failing antenna check.

Release 1.2
-----------

Release 1.2 adds a low-power derivative, colorado_fei_lp (specification,
"Release 1.2: a low-power derivative"). The plan of the release was reviewed
for R14 to R17. The specification's own plan then had one independent
reading, apart from its writing, against the released RTL, the power table of
colorado_fei_eco and the derivative's patch; W1 onwards are what that reading
found. The runs named here are recorded in runs/lp_1.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R14
     - Power estimate. A dead column's flops toggle no data and save only
       their clock: about 0.022 pJ internal and 0.004 pJ of pin a cycle at
       typical, so 5,000 flops give about 21 mW and their leaves about 8 mW.
       From 203.3 mW that reaches about 174 mW, over the 170 mW goal.
     - high
     - The estimate is derived again from the Liberty and the per-unit
       report, and five groups of registers outside the engines get clock
       gates, each with its figure from the report. The timer charges a
       held flop both clock edges (0.0214 pJ a cycle with data steady), and
       the report's register clock pins come to 109.3 of the 203.3 mW.
     - make power-report-eco and power-report-lp (scripts/power_report.py)
       on the release run of colorado_fei_eco and the derivative's sign-off
       run: by unit and by kind, before and after; the sign-off goals check
       on power_mw.
   * - R15
     - Gate enable in the first normalize cycle. "Open while the step
       counter is at most j" opens columns 0 to 29 there, where the ring
       stands still, and row 1's coefficients are lost.
     - high
     - Column j's enable is the ring enable (a row load, or a solve cycle
       other than the first normalize cycle) and live bit j; the right-hand
       column keeps the ring gate.
     - The engine's gate bench (make lp-gate-test) compares every gate's
       enable with its own count cycle by cycle, and fails on a gate that
       opens in the first normalize cycle (make test-lp-gate); the locked
       bench on the derivative with the released throughput figures.
   * - R16
     - Starting utilization. In release 1.0's outline the kit update's
       drive-2 NAND and NOR cells were expected to start the derivative
       near 67.3%, outside the floorplan check's 66 +/- 1 rule.
     - medium
     - The outline stays release 1.0's. The check keeps its rule and
       reports the figure.
     - make lp-check-floorplan: 66.6% at the start (the gates remove hold
       multiplexers, and synthesis with the small NAND and NOR cells barred
       gives fewer cells); the die_area goal at sign-off.
   * - R17
     - CI time. A fourth flow and its checks could take CI to 150 to 160
       minutes against a limit of 180.
     - medium
     - CI must end within 150 minutes of its own time, and the README says
       what it runs for each database.
     - CI's own time in the release record: make check's 62 steps in 68
       minutes in a clean clone of the release commit, beside the release
       run (runs/release_1_2.rst).
   * - W1
     - The grid leaves cells beyond 300 um from any spare: 219 logic cells,
       52 of them in the strip west of the receive SRAMs, where it opens at
       the back channels (y near 461 and 896 um, 501 and 505 um from the
       nearest spare cell and flop).
     - high
     - Six clusters packed into the blocked outer ends of the channels that
       open onto the strips (spare_rx45w, spare_rx34w, spare_rx12w and
       spare_rx01w on the west, spare_tx23e and spare_tx01e on the east).
     - make lp-spare-report: the largest distance from a logic cell to a
       cluster and to a spare flop (runs/lp_1.rst).
   * - W2
     - The placement stages estimated wires with the platform's RC, so the
       raised capacitance was read only from the clock tree on.
     - medium
     - The derivative's placement reads the platform's RC with the Metal1 to
       Metal5 and wire capacitance times 1.288, as the slow rules raise it
       (PLACE_RC, lp/place_rc.awk).
     - The derivative's placement logs; its slack at placement against
       after the tree (runs/lp_1.rst).
   * - W3
     - Setup margin: the first layout read +0.027 ns at the slow corner on
       the factor select (g_engine[0].u_engine.column[3] to factor[7]),
       against +0.204 ns for colorado_fei_eco, which leaves no room for a
       spare fix on that path.
     - medium
     - Listed. The target (0 ns) is met; a one-hot step register ahead of
       the factor select would buy margin and is not made.
     - The sign-off slack check (runs/lp_1.rst).
   * - W4
     - CI did not run the derivative.
     - medium
     - make check runs its flow to GDS and final timing, its unit, gate,
       function, four-state, floorplan, banned-cell, feed-point, floorplan
       identity, spare, equivalence and scan checks and the sign-off
       command's layout checks.
     - The clean-clone CI run of the release commit (runs/release_1_2.rst).
   * - W5
     - Drop-in: the clock insertion delay grows (registers on port paths
       2.215 against 1.971 ns at the slow corner, 0.889 against 0.816 ns at
       the fast one), which the block's own sign-off does not see, since
       the port budgets follow the tree.
     - medium
     - The integration notes give the derivative's insertion delay beside
       colorado_fei_eco's, and its timing views carry it.
     - make clock-report for the derivative; the views check.
   * - W6
     - Mutants that only keep a gate open longer (enable without live, a 1
       shifted into the thermometer, the shift a cycle off, live reloaded
       every cycle) pass the locked bench and a lockstep run against the
       released engine, and the mutant prover cannot settle them.
     - medium
     - The gate bench checks every gate's enable in every cycle.
     - make lp-gate-test; make test-lp-gate fails on a gate left open a
       step late, whose solutions stay right.
   * - W7
     - The plan's power derivation used the Liberty's single-state clock
       energy, which the timer charges twice, and the FIFO gate's duty was
       taken as under 2% where push is high 33% of the time.
     - medium
     - The specification derives each saving from the report's clock-pin
       figure and the enables' duty.
     - The per-unit report before and after (runs/lp_1.rst).
   * - W8
     - The derivative's global route takes a smaller reserve than the
       frozen flow's (5% on Metal2, none above), at the same spots where a
       metal fix would need room.
     - low
     - Listed; no metal-only change has been made on the derivative.
     - None.
   * - W9
     - Column 29's gate saves nothing, since live bit 29 clears only at the
       end of the solve.
     - low
     - Kept, so that every column is built alike; it costs two gate cells.
     - The edge count in the specification.
   * - W10
     - The FIFO's one gate clocks all eight entries on every push.
     - low
     - Kept; a gate for each entry would save about 0.6 mW more.
     - None.
   * - W11
     - Power is given only on the workload; idle and all-engines-busy
       figures are not.
     - low
     - Listed in the integration notes.
     - None.
   * - W12
     - The first function run of the derivative failed its design check,
       since the copy lacked the specification.
     - low
     - The copy takes the specification too.
     - make lp-function-check.

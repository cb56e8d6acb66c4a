Seed attach: the mend and every database laid out again
=======================================================

The fault
---------

A SEED write is attached to the next request registered after its access
edge. The control unit stores a request's fields two clk edges after its last
word, under the flag seed_pending_q, which follows the write's access edge by
two edges so that the two line up. The seed value, though, was taken from the
SEED register itself, which changes at the access edge. With one seed
pending, a second write whose access edge fell on the request's last-word
edge or one edge later had already replaced the value when the request
stored it, and the same write was pending again for the next request. Both
requests then carried the newer seed's pattern, and the older seed was never
used.

The mend (commit 26f8abb) holds the pending seed in a register of its own,
pending_seed_q, loaded on the same edge as the flag, and the request stores
that. SEED accesses are many clk cycles apart (the register port's four-phase
handshake crosses two synchronizers each way), so the value is still the
write's own when it is loaded. The low-power derivative's patch moves the
same statement behind its clock gate and takes the same value. The other
places in the RTL where a value meets a delayed flag were read through and
are safe, apart from the one-edge lags of ENABLE, STATUS and the counters,
which the interface now states.

The test
--------

The smoke bench (tests/unit/top_smoke.sh) gained SEED timing trials. SEED is
written S1 (0x12345679), request X is sent with its last word held back, a
second write S2 (0x2468ACE1) is placed so that its access edge E falls k
edges after X's last-word edge L, and request Y follows. E and L are measured
at the ports, and a trial whose E - L is not its k fails its setup. The
reference model gives the expected patterns. k runs from -2 to 8 and over 12,
16, 20 and 24 with the selector idle, and from -1 to 2 with an older
miscorrect request redrawing.

========================  ==============================  ==============================
k = E - L                 RTL before the mend (a00f32e)   mended RTL (ENGINES 2 and 1)
========================  ==============================  ==============================
-2, -1                    X S2.1, Y S2.2                  X S2.1, Y S2.2
0 (idle and busy)         X S2.1, Y S2.1, fails           X S1.1, Y S2.1
1 (idle and busy)         X S2.1, Y S2.1, fails           X S1.1, Y S2.1
2 to 24                   X S1.1, Y S2.1                  X S1.1, Y S2.1
bench verdict             SMOKE FAIL (4 errors)           SMOKE PASS (108 frames)
========================  ==============================  ==============================

S1.1 is the first draw from S1, S2.2 the second draw from S2.

Global route
------------

The netlist has 32 more flops, and the placement moved with them. The first
global route of colorado_fei with the committed flow then failed with 28
overflowing gcell edges, one or two tracks each::

    Vertical congestion   capacity:19 usage:20   bbox = (21.6, 482.4) - (28.8, 489.6)   (18 such, up to y 612)
    Horizontal congestion capacity:21 usage:23   bbox = (619.2, 763.2) - (626.4, 770.4)

The first group lay in the 20 um strip between the core's west edge and
rx3. Read-mux gates and tie cells had been placed in the pocket at the west
end of the rx3/rx4 back channel (x 10 to 27 um, y 449 to 483 um), which the
back-channel blockage did not reach, and their nets to the rx1/rx2 channel
could only run up the strip. The blockage now runs out to the core's edge.
That left 11 edges, all at rx2's pin row (y 741 to 777 um): in the same strip,
and in the 150 um gap between rx2 and the record pair. These gcells are cut
by SRAM edges and hold 15 to 17 tracks, and every north-south net west of the
record pair passes one of the two openings. A 30 um soft blockage at the
open end of each pin channel keeps logic out of the mouth (9 left). On that
placement, global routes with other cuts gave 4 to 10 overflowing edges
with Metal4 or Metal3 and Metal5 at 0 and Metal2 at 10 or 5%, and none with
the derivative's cuts (5% on Metal2, none above), which the flow now uses
for every database. Global route then ends with no overflow before and after
the timing repair, on colorado_fei and on the derivative.

=============================  ============  ============  ============  ============
figure (flow's final timing)   colorado_fei  ECO           metal change  derivative
=============================  ============  ============  ============  ============
global-route overflow          0             incremental   incremental   0
router violations              0             0             0             0
setup, slow corner             +0.464 ns     +0.265 ns     +0.265 ns     +0.368 ns
hold, fast corner              +0.101 ns     +0.103 ns     +0.103 ns     +0.085 ns
cell area, routed (um2)        3,396,973     3,468,800     3,468,800     3,465,331
=============================  ============  ============  ============  ============

These are the flow's own final timing (OpenSTA, one mode and corner at a
time) of the build at commit 20c4237, with the port buffer below. Release
1.2's flow gave +0.210, +0.204, +0.204 and +0.225 ns of setup, and the build
at commit 6fa4174, before the port buffer, +0.214, +0.281, +0.281 and
+0.110 ns. Which paths moved between the two builds was not traced.

Port buffer of rst_n
--------------------

The first whole sign-off run of colorado_fei, from a fresh clone of commit
6fa4174, failed one electrical item::

    FAIL  electrical   18 of 19 items passed, 395 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The placement's repair had already split rst_n's net over four buffers when
the port buffers were put in, so the port was left without one, and the
repair after it put the reset synchronizer's flops and its scan bypass mux
straight on the port. Every input that still feeds anything but one buffer
after the port buffering now gets one (sg13g2_buf_8) before its net is held.
On this netlist that is rst_n alone, and 246 port nets are held, as in
release 1.2. The run was stopped there, and the databases were built again.

The metal change
----------------

The metal-only change (ENABLE resets to 0, CONFIG reads REVISION 1) is made
again on the new kit-update database. Its read-data structure is as before:
bit 8 of the read value (net _034654_, an sg13g2_nand4_1) enters the a22oi
select of u_regs.core_rdata[8] at A1. The netlist no longer holds a net that
is high for address 0x08 alone. The register port's decode nets were
evaluated over all 256 addresses with the Liberty functions: _011605_ is
high for bits 3:0 = 8 with bit 7 low, and _011529_ for bits 6:4 low, so
their AND is 0x08 alone. The change takes a spare AND2 for it
(METAL_CONFIG_DECODE_NETS names both nets), and a spare OR2 into bit 8 as
before. Spares taken: spare_0_5_inv_0, spare_0_5_inv_1, spare_regs_and2_0 and
spare_regs_or2_0. No placed cell changed, the router and antenna checks are
clean, the netlist is equivalent to the patched RTL, the chains keep their
order, the four-state netlist run is clean, and the spare-diode test passes.

The equivalence check's spoiled netlist
---------------------------------------

The clean-clone CI run of commit 20c4237 failed its equivalence test. The
test makes the first sg13g2_and2_1 of the final netlist by name an OR and
asks the checker for a difference (exit 1). On the new netlist that gate is
_074831_, the AND of u_injector.check_seen_q[3] and [2], and the checker
searched for 12 minutes and ended with no answer::

    Found difference: NOT VERIFIED (INCONCLUSIVE: no-proof)
    diagnosis: registers without partner (no port rests on them): golden _34391_[7], ... and 75 more
    Verdict: INCONCLUSIVE (exit 2)

Exit 2 still fails the equivalence step, so a spoiled netlist cannot pass
it, but it is not the answer the test asks for. That case stays in as a
listed miss (exit 0 or 3 on it fails the test, exit 2 is printed as the
miss). A second case makes an AND within six cells of an output port's
register an OR (tests/cases/equivalence_bad_output.tcl, _082799_ here), and
the test asks exit 1 of it: found in 90 seconds.

Sign-off
--------

All four databases were rebuilt from a fresh clone of commit 20c4237, with
the lock beside it, and judged there by one call::

    make signoff SIGNOFF="signoff run signoff/colorado_fei.toml -j 8 --record"

It ended with exit 0 after 121 minutes (01:26 to 03:27 UTC, signoff 1.6d, 8
threads). A clean-clone CI run (``bash .ci/run``, empty HOME) of commit
1b2b5a4, which adds the equivalence test's second case, ran beside it from
02:32 and passed all 62 steps of ``make check`` in 94 minutes, 14 of them
in the equivalence test.

======================  =======================================================  ======================
database                verdict                                                  sign-off folder done
======================  =======================================================  ======================
colorado_fei            SIGNOFF PASS, 29 passed (record not applicable)          01:59
colorado_fei_eco        SIGNOFF PASS, 30 passed, [frozen] 7 of 7                 02:26
colorado_fei_metal      SIGNOFF PASS, 30 passed, [frozen] 6 of 6                 02:51
colorado_fei_lp         SIGNOFF PASS, 30 passed, [frozen] 4 of 4                 03:26
======================  =======================================================  ======================

The runs renewed runs/signoff.csv. The final DEFs of the clone equal those of
the working tree's build (signoff/released.md5 for the three released ones,
edbd288e248c4e1c0e5c433be24e5acc for the derivative's). Worst slack of each
mode and corner, setup / hold in ns:

=====  ======  =================  =================  ==================  =================
mode   corner  colorado_fei       colorado_fei_eco   colorado_fei_metal  colorado_fei_lp
=====  ======  =================  =================  ==================  =================
func   slow    +0.556 / +0.299    +0.191 / +0.287    +0.191 / +0.287     +0.293 / +0.249
func   typ     +1.489 / +0.171    +1.442 / +0.170    +1.442 / +0.170     +1.541 / +0.142
func   fast    +1.999 / +0.090    +1.971 / +0.092    +1.971 / +0.092     +2.049 / +0.077
shift  slow    +1.908 / +0.299    +1.765 / +0.287    +1.765 / +0.287     +1.037 / +0.249
shift  typ     +3.566 / +0.171    +3.485 / +0.170    +3.485 / +0.170     +3.014 / +0.142
shift  fast    +4.520 / +0.090    +4.475 / +0.092    +4.475 / +0.092     +4.116 / +0.078
=====  ======  =================  =================  ==================  =================

==========================  ============  ============  ============  ============
figure (sign-off)           colorado_fei  ECO           metal change  derivative
==========================  ============  ============  ============  ============
power, workload (mW)        199.98        204.25        204.11        152.27
release 1.2 (mW)            199.1         203.3         203.2         149.6
IR drop, VDD                0.148%        0.158%        0.158%        0.151%
logic cells                 93,597        93,597        93,528        92,706
registers                   27,027        27,027        27,027        27,087
mutants, all / control      29/30, 18/20  29/30, 18/20  29/30, 18/20  30/30, 19/20
==========================  ============  ============  ============  ============

The derivative's clock tree is deeper than release 1.2's: the mean clk
arrival at its registers is 2.316 ns at the slow corner (1.946 ns before),
against colorado_fei_eco's 1.989 ns, and its workload power rose by 2.7 mW.
Neither was traced to a cause here. No release run (``--release``) was made
of this commit, and the kit's extra DRC, density and stricter antenna decks
were not run on the new layouts.

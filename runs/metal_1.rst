Metal-only change on the kit-update database
============================================

Release 1.1's functional change (specification, "Release 1.1: spare cells
and a metal-only change"): CONTROL bit 0 ENABLE resets to 0, and CONFIG bits
15:8 REVISION read 1. The RTL and its bench change by eco/metal_change.patch
on a copy (``make metal-source``, build/metal/src); the layout changes by
eco/metal_change.tcl on colorado_fei_eco's final database, with spare and tie
cells alone. The result is the third database, colorado_fei_metal.

The patched RTL and bench
-------------------------

The patch changes two lines of rtl/register_port.sv (the reset value of
enable, and the CONFIG read value with a REVISION localparam of 1), the
interface and the specification's register text, the model, the case files
(each writes ENABLE before its first frame and after each core reset), the
unit benches of the register port and the top, the four-state run's
expectation (in_ready low after reset) and the top bench. The top bench's
run ``+test=enable +case=mixed`` takes the place of ``+test=mixed``: it runs
the whole mixed case with its checks, and around it:

* after rst_n together with cfg_rst_n, and again after rst_n alone, the
  case's first word waits at the input from the reset on while CONTROL,
  STATUS and CONFIG are read, CONFIG is written with ones and with zero and
  read back unchanged (0x00000102), and cfg_rst_n strikes alone; no word is
  taken for 400 cycles, and in_ready must stay low outside a frame while
  ENABLE is 0;
* after rst_n alone and after both resets, with the first word offered in
  the first cycle after the reset ends and ENABLE written in the first
  cfg_clk cycle after it, the word must be taken after the write can be
  performed and before it is acknowledged;
* cfg_rst_n alone in the middle of a frame leaves ENABLE at 1 and the
  traffic goes on;
* ENABLE cleared in the middle of a frame: that frame completes, the next
  one waits until ENABLE is written again;
* the case's first frames after each reset must come out again as the case
  gives them.

Runs (this session's tree, Verilator):

==============================================  ==================  ==================
run                                             patched RTL         release 1.0 RTL
==============================================  ==================  ==================
tb/run_bench.sh, 12 runs of the patched bench   12 pass             not run in full
+test=enable +case=mixed                        pass                FAIL
+test=registers                                 pass                FAIL
+test=classes                                   pass                pass
==============================================  ==================  ==================

On the release 1.0 RTL the enable run fails first with "in_ready high outside
a frame while ENABLE is 0" at cycle 27 and then on CONTROL read 1, and the
registers run fails on in_ready and on CONTROL and CONFIG's reset values, as
they must. The figures of the patched bench are those of release 1.0:
miscorrect_interval 465.50, flagged_interval 272.00, engines 2.

``make metal-model-test`` 43 passed; ``make metal-unit-test`` all unit
benches pass (register port 4,711 checks); ``make metal-four-state`` passes
with in_ready 0 after reset.

The sign-off command's function checks on the patched copy
(``make metal-function-check``, signoff run signoff/colorado_fei_metal.toml
--only lock,design,bench,mutants,coverage, out build/signoff/metal_function):
bench 16 of 16, coverage 100% of lines and 99.65% of branches (572 of 574),
mutants 29 of 30 (96.7%, bar 85%) and 18 of 20 in control (90%, bar 70%), the
same figures and survivors as release 1.0 (runs/verification.rst).

The gates of the change
-----------------------

Read from the kit-update netlist (build/eco/final.v):

* ENABLE is held inverted. Its flop ``u_regs.enable$_DFFE_PP1P_``
  (sg13g2_sdfrbpq_1, RESET_B from the core reset, Q net ``_000032_``) resets
  to 0 and stores NOT ENABLE. Its D net ``_002426_`` comes from an
  sg13g2_a21oi_1 (``_073804_``). ``_000032_`` drives an inverter tree
  (rebuffer27671 and others) to ENABLE's loads, and the scan input SCD of
  the next flop of its chain (``u_regs.count[80]``).
* The CONFIG read: bit 8 of the read value is the sg13g2_nand4_1
  ``_073718_`` (net ``_002340_``, through a buffer to ``_073719_.A1``), of
  the other registers' bit 8, selected into ``u_regs.core_rdata[8]`` by the
  sg13g2_a22oi_1 ``_073719_``. The decode of address 0x08 is the net
  ``_002315_`` (sg13g2_nor2b_1 ``_073693_``), found by simulating the
  register port's decode nets over every address: it is the one net that is
  high for 0x08 alone.

The edits
---------

1. New net ``eco_enable_q``: the enable flop's Q leaves ``_000032_`` for it;
   spare ``spare_1_6_inv_1`` (sg13g2_inv_2) takes A from ``eco_enable_q``
   and drives ``_000032_``, so every load of NOT ENABLE keeps its net.
2. ``u_regs.count[80]``'s SCD moves from ``_000032_`` to ``eco_enable_q``,
   so scan shifts the flop's own Q and the chain keeps its order.
3. New net ``eco_enable_d``: spare ``spare_1_6_inv_0`` (sg13g2_inv_2) takes A
   from ``_002426_`` and drives the flop's D. The flop now stores ENABLE;
   its reset gives ENABLE = 0.
4. New net ``eco_config_rv8``: spare ``spare_0_6_or2_0`` (sg13g2_or2_2)
   takes A from bit 8's read value (``net45293``, the net at
   ``_073719_.A1``) and B from ``_002315_``, and drives ``_073719_.A1``.
5. The three spares' inputs leave their tie nets (``spare_1_6_tielo_0_net``,
   ``spare_0_6_tielo_0_net``), and their dont_touch is cleared.

The spares are the nearest of their type to the cells that they join:
spare_1_6_inv_1 7.6 um, spare_1_6_inv_0 27.2 um and spare_0_6_or2_0
164.6 um. No spare flop is used, so no clock or reset net is taken and the
clock tree is unchanged. The flop's functional polarity changes (its Q is
now ENABLE), but its place in the chain and the chain's shift polarity do
not: the chain order of the metal database equals the kit-update one's
(``make metal-scan``), and a test pattern reads that bit as ENABLE.

The run
-------

``make metal-route`` (4 threads, 41 s), build/metal/reports/metal_edits.rpt::

    spares taken spare_0_6_or2_0 spare_1_6_inv_0 spare_1_6_inv_1
    nets routed again 9: _000032_ _002315_ _002426_ eco_config_rv8 eco_enable_d eco_enable_q net45293 spare_0_6_tielo_0_net spare_1_6_tielo_0_net
    cells changed 0
    router violations 0
    antenna violations 0

"cells changed" compares every instance's master, place and orientation,
fill included, before and after. The nine nets' wires are taken off and
routed again on Metal1 to Metal5 by global and detailed routing in
incremental mode; the antenna check found no violation on them, so no
spare diode was needed.

Paths through the changed cells, slow corner setup and fast corner hold, at
the flow's extraction of the updated kit (build/metal/reports):

==================================================  ===========  ===========
path                                                before (ns)  after (ns)
==================================================  ===========  ===========
setup u_regs.enable -> u_regs.core_rdata[0]         +3.336       +3.270
setup u_regs.held_addr[1] -> u_regs.enable          +3.725       +3.611
setup u_regs.core_ack -> u_regs.enable              +3.654       +3.538
setup u_regs.held_addr[7] -> u_regs.core_rdata[8]   +2.265       +2.023
setup u_stream_in.in_frame_q -> core_rdata[8]       +2.952       +2.634
hold u_regs.enable -> u_regs.count[80] (scan)       +0.189       +0.169
hold u_regs.enable -> u_regs.enable                 +0.290       +0.351
hold -> u_regs.core_rdata[8], worst                 +0.306       +0.559
==================================================  ===========  ===========

The design's worst slacks are unchanged by the edit: func slow setup
+0.285 ns and fast hold +0.099 ns before and after.

Project checks on the metal database
------------------------------------

* ``make metal-check-banned``: 0 banned instances.
* ``make metal-equivalence``: build/metal/final.odb against the patched RTL
  (its synthesis in build/metal/synth as hints): EQUIVALENT, 43 s.
* ``make metal-scan``: the chain order equals the kit-update database's, and
  scan shift passes on all 16 chains (1,895 shift cycles).
* ``make metal-four-state-netlist``: 1,197 outputs of unused spares checked,
  none unknown after reset; the three spares in use are logic now and left
  to the design's checks; in_ready is 0 after reset (1 in the kit-update
  netlist).

Sign-off
--------

The first whole sign-off of colorado_fei_metal (signoff/colorado_fei_metal.toml,
whose [frozen] table starts at colorado_fei_eco's final layout and keeps
ports, pins, pin order, outline, base_layers and clock_tree), on this tree's
build with the files of commit 5326c78::

    signoff run signoff/colorado_fei_metal.toml -j 8 --record --out build/signoff/metal_full

ended, in 46 minutes::

    SIGNOFF FAIL colorado_fei_metal (not signed off): 29 passed; failed: gatesim;
    not applicable: rebuilt, levels, faults, record

Every gate-level run of the patched bench failed at cycle 0 with "in_ready
high outside a frame while ENABLE is 0", on the synthesized netlist from
the seed1, seed3 and ones power-up states and on the final one from seed3
and ones. The patched bench's new rule for in_ready held from time 0, before
the first rst_n, where a gate-level design may power up with in_ready at any
value; the RTL runs start with it low or unknown, which the rule does not
take as high. The rule now applies from the first rst_n on (commit 013ac55). The
figures that this run wrote to runs/signoff.csv were not kept, since the run
did not pass.

Everything else passed. Against the kit-update database with spares
(runs/spares_1.rst):

===================================  ======================  ======================
figure                               ECO with spares         metal
===================================  ======================  ======================
setup, func, slow                    +0.204 ns               +0.204 ns
setup, shift, slow                   +1.740 ns               +1.740 ns
hold, fast (worst of both modes)     +0.077 ns               +0.077 ns
power (workload, typical)            203.31 mW               203.17 mW
cell area                            2,660,520 um2           2,660,520 um2
wire length                          6,181,610 um            6,182,120 um
IR drop, VDD / VSS                   0.139% / 0.117%         0.139% / 0.117%
synthesized cells                    98,397                  98,354
===================================  ======================  ======================

The [frozen] check passed on all six kept items with 0 changes each: ports,
pins, pin order, outline, base_layers and clock_tree. The command's
equivalence check of the final netlist with the patched RTL's synthesis
passed (26,995 registers' next states, clocks and resets, 101 outputs, 2,488
macro inputs), with its note that a few dozen compare points rest on 20,000
random cycles and not on a proof (33 to 35 of 83,574 in the release 1.1
runs); the project's own check above ends with a checked proof. The
bench, mutants (29 of 30, 18 of 20), coverage, DRC main rules, LVS,
routing, antennas, electrical, clocks, crossings and the goals passed too.

With the fixed bench, the command's bench and gate-level checks alone::

    signoff run signoff/colorado_fei_metal.toml -j 12 --only lock,design,bench,gatesim --out build/signoff/metal_gatesim

passed: bench 16 of 16, gatesim 24 of 24 (8 minutes; SIGNOFF PARTIAL, as
any --only run ends).

The whole sign-off again with the fixed bench (commit 013ac55's files)::

    signoff run signoff/colorado_fei_metal.toml -j 8 --record --out build/signoff/metal_full2

ended, in 54 minutes::

    SIGNOFF PASS colorado_fei_metal: 30 passed; not applicable: rebuilt, levels, faults, record

with the figures of the table above (setup +0.204 ns, hold +0.077 ns,
203.17 mW, wire 6,182,120 um), the [frozen] check's six kept items at 0
changes, base_layers among them, and its figures recorded in
runs/signoff.csv under colorado_fei_metal.

The fresh-clone ``make signoff`` of all three databases with the release
bars followed at commit 3a99cf1: SIGNOFF PASS colorado_fei_metal with 31
checks passed, the record check among them with these figures again
(runs/release_1_1.rst).

Antenna repair by spare diodes
------------------------------

After the release 1.1 runs, eco/metal_change.tcl gained an antenna repair by
spare diodes (design review V8): each changed net is checked on its own
after routing, and a failing one takes the free spare sg13g2_antennanp
nearest to its load farthest from the driver and is routed again, for two
rounds at most. The change itself breaks no rule, so the script takes no
diode: rebuilt with the repair, build/metal/final.def is byte for byte the
one that the release 1.1 run built from commit 3a99cf1 (MD5
d22aa5acecdd99e1518afa0d99d17009), and the edit report gives "diodes taken
0".

``make test-metal-diode`` runs the same change into build/metal_diode with
eco_config_rv8 repaired in the first round as if it had failed (27 s)::

    spares taken spare_0_6_antennanp_0 spare_0_6_or2_0 spare_1_6_inv_0 spare_1_6_inv_1
    diodes taken 1: eco_config_rv8 spare_0_6_antennanp_0
    nets routed again 10: ... eco_config_rv8 ... spare_0_6_tielo_2_net ...
    cells changed 0
    router violations 0
    antenna violations 0

The diode stands in the OR's cluster, 199 um from the a22oi that the net
loads, since no cluster lies nearer to that load. The netlist joins the
diode's pin A to eco_config_rv8, the slack through the net is unchanged to
the picosecond (setup +3.611 ns at the slow corner), and the netlist is
equivalent to the patched RTL (25 s). scripts/check_metal_diode.py, which
judges the report and the netlist, fails on the change without a diode
("expected one diode for eco_config_rv8, the report gives 0"), and the
make target runs that failing case first. The sign-off command was not run
on this variant, and no real antenna miss was made to start the repair.


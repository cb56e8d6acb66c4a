Colorado-FEI integration notes
==============================

Colorado-FEI is a hard block of twelve SRAMs and 117,118 standard cells
besides fill that the chip places whole. It needs two clocks, two resets and
one supply pair, and it uses every metal layer up to TopMetal1, so the chip
reaches it only at its edge pins and from TopMetal2 above. This note gives the
chip integrator what must be provided around the block and which views
describe it. The function and the ports are in the Colorado-FEI specification
and the Colorado-FEI interface.

.. image:: floorplan.png
   :width: 600

The figures are those of the committed flow's routed layout after the
closure run (closure-1 in runs/runs.csv, described in runs/closure_1.rst),
read from its DEF, its clock report and its whole sign-off run
(runs/signoff_third.rst). The kit-update ECO database keeps the outline, the
pins, the macros and the supply straps of closure-1, so the same figures hold
for it except where the ECO section says otherwise. ``make views`` and
``make clock-report`` write the figures of any later layout.

Outline and pins
----------------

=========================  ==============================================
item                       value
=========================  ==============================================
die (the block outline)    2636.64 x 1890.00 um, origin at its lower left
core                       2616.48 x 1867.32 um, from (10.08, 11.34)
signal layers              Metal1 to Metal5
supply layer               TopMetal1
chip's layer over it       TopMetal2
=========================  ==============================================

The receive SRAMs stand in a column 20 um inside the core's west edge, from
y = 51 um up to 1324 um, so the input stream pins sit on the west edge above
them. The send SRAMs stand in two pairs at the south and north ends of
the east edge, and the output stream pins sit between the pairs.

Every signal pin is a 0.2 x 0.72 um rectangle on the die edge. The positions
below are pin centres on the layouts of release 1.2.1 (all four databases
share them), along x on the south edge and along y on the west and east
edges.

============  ===  =====  =====  ======  ==========================================
port          dir  width  edge   layer   position (um)
============  ===  =====  =====  ======  ==========================================
in_data       in   48     west   Metal3  1334.76 to 1377.60
in_desc       in   32     west   Metal3  1337.28 to 1386.84, and 1848.84 to 1868.16
in_valid      in   1      west   Metal3  1390.20
in_start      in   1      west   Metal3  1389.36
in_end        in   1      west   Metal3  1387.68
in_ready      out  1      west   Metal3  1388.52
out_data      out  48     east   Metal3  493.08 to 715.68
out_verdict   out  16     east   Metal3  501.48 to 532.56
out_valid     out  1      east   Metal3  535.08
out_start     out  1      east   Metal3  523.32
out_end       out  1      east   Metal3  538.44
out_ready     in   1      east   Metal3  533.40
clk           in   1      south  Metal2  1483.20
cfg_clk       in   1      south  Metal2  1176.96
rst_n         in   1      south  Metal2  1187.52
cfg_rst_n     in   1      south  Metal2  1175.04
reg_req       in   1      south  Metal2  1123.20
reg_write     in   1      south  Metal2  1147.20
reg_addr      in   8      south  Metal2  1162.56 to 1176.00
reg_wdata     in   32     south  Metal2  1183.68 to 1225.92
reg_ack       out  1      south  Metal2  1128.96
reg_rdata     out  32     south  Metal2  1124.16 to 1198.08
scan_en       in   1      south  Metal2  1418.88
scan_mode     in   1      south  Metal2  1184.64
scan_in       in   16     south  Metal2  869.76 to 882.24, and 1766.40 to 1767.36
scan_out      out  16     south  Metal2  1499.52 to 1677.12
============  ===  =====  =====  ======  ==========================================

The bits of a bus are not in order along the edge. in_desc is split in two
groups, with bits 7 and 16 to 31 in the upper one near the north corner. The
abstract (colorado_fei.lef) gives each bit's shape and its antenna areas, and
it is the reference where it differs from this table.

Supplies
--------

VDD and VSS are the block's only supplies, 1.2 V nominal (1.08 V at the slow
corner). Their pins are upright TopMetal1 straps, 2.2 um wide. Most run the
height of the core (VDD from y = 11.12 to 1878.88 um, VSS from 10.71 to
1879.29 um), and short ones stand in the 20 um strips between the SRAM
columns and the side edges, one beside each SRAM.

=====  ===========================  =================================  ============================
net    TopMetal1 straps             strap centres                      chip's TopMetal2 straps
=====  ===========================  =================================  ============================
VDD    34 of full height            x = 61.48 + 75.6 k um, k = 0..33   y = 50 + 100 k um, k = 0..18
VDD    6 short, receive SRAMs       x = 15.32 um
VDD    4 short, send SRAMs          x = 2616.80 um
VSS    35 of full height            x = 23.68 + 75.6 k um, k = 0..34   y = 100 + 100 k um, k = 0..17
VSS    4 short, send SRAMs          x = 2621.36 um
=====  ===========================  =================================  ============================

The chip runs its own TopMetal2 straps east to west across the block at the
places in the table and puts a via stack wherever one of them crosses a
TopMetal1 strap of the same net. On closure-1 that gives 662 feed points for
VDD and 635 for VSS, of which the full-height straps take 646 and 630. The
SRAMs' VDD!, VDDARRAY! and VSS! are joined to VDD and VSS inside the block.

The sign-off IR-drop check feeds the block at exactly these points, which
scripts/power_sources.py derives from the routed DEF into
signoff/power_sources.toml. The block's share of the static drop is 3% per
rail, counted from the feed points, so the chip's grid above TopMetal2 must
keep within what remains of the chip's own budget. If the chip's straps move,
rerun the script on the routed DEF and the IR check with it.

=====  ===================  =============  ===========================================
net    static drop          feed points    run
=====  ===================  =============  ===========================================
VDD    0.136% (1.63 mV)     646            closure-1, third whole sign-off run
VSS    0.111% (1.33 mV)     630            closure-1, third whole sign-off run
=====  ===================  =============  ===========================================

That run read the feed points of the full-height straps alone (646 and 630),
since signoff/power_sources.toml was rewritten for the short straps while it
ran. The drop with all 662 and 635 points can only be lower.

Clocks and resets
-----------------

=========  ==========================================================================
port       what the chip provides
=========  ==========================================================================
clk        160 MHz (6.25 ns), from a clock root near the south pin
cfg_clk    50 MHz (20 ns), asynchronous to clk
rst_n      asynchronous and active low, with its release synchronized in the block
cfg_rst_n  asynchronous and active low, with its release synchronized in the block
=========  ==========================================================================

In the shift mode both clocks run at 40 ns from the tester, with scan_en and
scan_mode high.

The block's own trees take the clocks from the pins to the registers. The
SRAM clock pins are taken early on purpose, so that an SRAM read has time to
reach its capture flop. The clock report (``make clock-report``,
build/views/NAME/clock_report.txt) gives these figures for each database.
Arrival is counted from the pin, midway between early and late, with a
sg13g2_buf_4 driving the pin. The table is the report of closure-1.

========  ======  ============  ==============  ====================  ================
clock     corner  sinks         arrival (ns)    mean arrival (ns)     skew (ns)
========  ======  ============  ==============  ====================  ================
clk       slow    26,916 flops  1.817 to 2.035  1.896                 0.218
clk       slow    12 SRAMs      0.712 to 1.177  0.969                 0.465
clk       fast    26,916 flops  0.757 to 0.830  0.791                 0.074
clk       fast    12 SRAMs      0.289 to 0.477  0.398                 0.189
cfg_clk   slow    79 flops      0.353 to 0.356  0.354                 0.003
cfg_clk   fast    79 flops      0.147 to 0.149  0.148                 0.002
========  ======  ============  ==============  ====================  ================

The clock tree stage aims each SRAM clock 1.5 ns (SRAM_CLOCK_EARLY) ahead of
the registers' mean at the slow corner. The tap buffers and the wire to the
SRAM give part of that back, so the measured advance is 0.72 to 1.18 ns there,
0.93 ns on average. The record SRAMs get the most and the SRAMs at the south
end of the receive column and the north end of the send column the least.

Both resets assert asynchronously. Each release passes a two-flop
synchronizer, and rst_n is then held for 16 more clk cycles, so the core
leaves reset no earlier than 18 clk cycles after rst_n rises. The register
port crosses between the clocks through two-flop synchronizers in both
directions.

==========================  ========  ==========================================
synchronizer                clock     carries
==========================  ========  ==========================================
u_core_reset.u_sync         clk       release of rst_n, then the 16-cycle stretch
u_cfg_reset                 cfg_clk   release of cfg_rst_n
u_regs.u_request_sync       clk       register request from the cfg_clk side
u_regs.u_ack_sync           cfg_clk   acknowledge from the core
==========================  ========  ==========================================

scan_mode bypasses both reset synchronizers, so the reset pins must be held
inactive while shifting. Every port, the resets included, meets a buffer of
the block before any logic.

Port timing
-----------

The block was closed against these external delays, counted from the mean
clock arrival at its own registers, with a sg13g2_buf_4 driving every input
and 10 fF on every port. The Liberty views time the ports against the clock
at the block's pin with the trees inside, so the chip need not add the
block's latency by hand.

=====================  ========  ==========  ================================================
ports                  clock     delay       mode
=====================  ========  ==========  ================================================
in\_                   clk       2.5 ns      func, input and output
out\_                  clk       3.1 ns      func, input and output
reg\_                  cfg_clk   9.0 ns      func, input and output
scan_in, scan_out      clk       16.0 ns     shift (scan_in[15] and scan_out[15] on cfg_clk)
scan_en, scan_mode     both      16.0 ns     shift, and held at 0 in func
rst_n, cfg_rst_n       none      6.25 ns     both modes, a bound on the assertion, no hold
=====================  ========  ==========  ================================================

The minimum delays are 0 ns. In the func mode the scan ports keep only a
6.25 ns bound, and in the shift mode the stream and register ports do. The
delays are set in constraints/streams.sdc, register_port.sdc, scan.sdc and
resets.sdc.

The budgets hold only while the registers on port paths clock close to their
tree's mean. Sign-off's clock check allows 0.5 ns on clk and 0.6 ns on
cfg_clk in the func mode. On closure-1 it found every one of the 187 clk port
registers within 0.077 ns of the mean at the slow corner, and the 75 cfg_clk
ones within 0.004 ns.

Scan
----

scan_in[n] and scan_out[n] are the ends of chain n. Chains 0 to 14 are on clk
with 1,794 or 1,795 flops each, and chain 15 is on cfg_clk with 79 flops (the
register port's outer side). scan_en selects the shift path and holds the
clock gates open.

The chain order is the chip's test view, one line a flop by position from
scan_in. The stitcher writes it at stitching (build/flow/scan_chains.order),
``make scan-order`` traces it again from the final DEF, and
build/views/NAME/scan_chains.txt holds the traced order of each database. The
views check holds each chain's last flop to the flop that drives its scan_out
in the DEF.

On closure-1 the order traced from the final DEF is the same as the
stitcher's, line for line, so no later step exchanged flops. No chain ends on
the first stage of a synchronizer. Chain 15 ends on u_regs.held_wdata[1].

Over and around the block
-------------------------

* The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline.
  The chip routes across the block on TopMetal2 only and reaches the signal
  pins from outside the die edge, on the pin's layer.
* TopMetal2 over the block belongs to the chip, and the block's GDS has no
  shape on it.
* The block's GDS holds filler cells but no metal or active fill. The kit's
  density rules, run on both released layouts, flag the global density of
  Activ (32.8% of 35%), Metal1 (31.2% of 35%), Metal2 to Metal5 (8 to 15%),
  TopMetal1 and TopMetal2, the 800 um windows of Activ at the south-west
  corner (23.6% of 25%) and of Metal2 to Metal5 (runs/drc_extra.rst). The
  chip's fill must cover the block's area on every layer that those rules
  name. Fill over the block adds capacitance that the views were extracted
  without.
* The pins carry antenna areas in the abstract, so the chip's router can
  repair antennas on the nets that reach them.

Kit-update ECO database
-----------------------

The late kit update (banned cells, Metal1 to Metal5 capacitance up 15%) is
taken by an ECO on the frozen database (eco/, runs/kit_eco.rst), and the chip
takes that database with the updated kit. It keeps the outline, the macros,
the pins and their order, the supply straps and the clock tree of closure-1,
so the pin table, the feed points and the keep-outs above hold for it
unchanged. Its netlist differs: the 15,765 banned instances (sg13g2_nand2_1,
sg13g2_nor2_1, sg13g2_dlygate4sd1_1; the netlist had no sg13g2_mux4_1) are
swapped for sg13g2_nand2_2, sg13g2_nor2_2 and sg13g2_dlygate4sd2_1, and the
repair added 127 cells and resized 61 more. Its views must be the ECO's own
(build/views/eco), whose SPEF and timing models carry the updated
capacitance.

Spare cells (release 1.1)
-------------------------

From release 1.1 the kit-update database holds 1,260 spare cells in 60
clusters (runs/spares_1.rst), for logic fixes in metal once its base masks
are made. A cluster holds sg13g2_nand2_2 x2, sg13g2_nor2_2 x2, sg13g2_inv_2
x2, sg13g2_and2_2, sg13g2_or2_2, sg13g2_xor2_1, sg13g2_mux2_1,
sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_buf_4, one scan flop sg13g2_sdfrbp_1
and two antenna diodes sg13g2_antennanp, with three sg13g2_tielo and two
sg13g2_tiehi that hold every input; outputs are open. No spare is a cell that
the kit update bans. 52 clusters stand on a 260 um grid over the standard-cell
area (spare_ROW_COL_TYPE_N, row and column from the south-west), one in the
middle of each of the six SRAM pairs' pin channels (spare_rx01_*,
spare_rx23_*, spare_rx45_*, spare_tx01_*, spare_tx23_*, spare_rec_*) and one
beside the register port and the control unit each (spare_regs_*,
spare_control_*). They are fixed in place. Every logic cell lies within
532 um (Manhattan) of a cluster and 518 um of a spare flop.

The spare flops are held in reset (RESET_B, CLK, D, SCD and SCE tied low,
Q at 0) and are on no scan chain, so the chain order and the test patterns
leave them out. A fix that needs a register takes one, with the clock and
reset nets recorded for its cluster in the spare report (``make
spare-report``: a free load on an ungated register leaf of the right clock,
and on the reset tree); these nets can lie several hundred micrometres away.
Hung directly on the farthest recorded clock leaf (911 um), a spare flop
arrived 34 ps after every register, its leaf's clock slew went over the
limit (0.185 ns at the typical corner), and the design's worst setup slack,
on a path that the leaf launches, fell by 0.25 ns (runs/spares_1.rst,
spare-flop probe). Such a fix takes a spare flop near a leaf with a free
load, or splits a nearer leaf; a buffered connection was not tried.
A fix that goes to a cluster and back needs 0.52 ns of slack at the slow
corner through a near cluster (60 um) and 3.15 ns through the remote one
(532 um), 1.20 ns through the cluster's buffer (the specification's "Delay of
a fix"). A changed net that breaks an antenna rule takes a spare diode of the
nearest cluster with a free one; eco/metal_change.tcl does that for its own
nets.

Metal revision (release 1.1)
----------------------------

Release 1.1 also makes a functional change in metal alone, on the kit-update
database with its spares: the third database, colorado_fei_metal
(runs/metal_1.rst). It changes two register fields:

* CONTROL bit 0 ENABLE resets to 0. After rst_n the block takes no frame,
  and in_ready stays low, until software writes ENABLE = 1; software sets
  SEED and CHECK_FORCE first. cfg_rst_n alone leaves ENABLE as it is. A
  traffic source that waits on in_ready needs no change.
* CONFIG bits 15:8 REVISION read 1 (0 in releases before 1.1). CONFIG then
  reads 0x00000102 with two engines. The chip's software reads REVISION to
  tell the metal revision of the block: 0 means ENABLE is 1 after reset, 1
  means it must be written.

The change uses four spare cells (two inverters, an AND2 that decodes
address 0x08 and an OR2 into the read data) and no spare flop, and keeps the outline,
the pins, the base layers, the supply straps and the clock tree of the
kit-update database, so its figures above hold. Its views are
build/views/metal.

Low-power derivative (release 1.2)
----------------------------------

colorado_fei_lp draws 152.3 mW on the workload at the typical corner,
against 204.3 mW for colorado_fei_eco, and goes to the chip in its place
(runs/lp_1.rst). It is a drop-in: the outline, the macro places, the pins
and their order, the supply straps and the feed points are colorado_fei's,
so the pin table, supplies and keep-outs above hold for it unchanged, and
software sees release 1.0's registers (ENABLE resets to 1, CONFIG REVISION
reads 0). What differs:

* Netlist. A new implementation on the updated kit from synthesis on, with
  no banned cell: 92,706 logic cells and 27,087 registers, and 65 more clock
  gates (sg13g2_slgcp_1, held open by scan_en like the others). Each engine's
  ring columns stop their clock once the solve is done with them, and five
  register groups outside the engines are clocked only when they load.
* Timing models. The views are its own (build/views/lp). The clock tree is
  new: the mean clk arrival at the registers is 2.316 ns at the slow corner
  and 0.940 ns at the fast one, against 1.989 and 0.815 ns for
  colorado_fei_eco, with 0.289 and 0.103 ns of spread; cfg_clk as before.
  The port budgets follow the tree, as for the other databases.
* Power. 152.3 mW on the workload (sign-off's figure), IR drop 0.151% on
  VDD. Idle and all-engines-busy figures were not measured; with the engines
  idle the column gates stay shut, so the difference to colorado_fei_eco
  there is smaller.
* Spares. 66 clusters and 1,386 cells of release 1.1's mix, six of them in
  the outer ends of the channels beside the SRAM columns (spare_rx45w,
  spare_rx34w, spare_rx12w, spare_rx01w, spare_tx23e, spare_tx01e), within
  306 um of every logic cell. Each spare flop is already a sink of an
  ungated clock leaf of its own clock and held in reset with D, SCD, SCE and
  RESET_B tied low, so a fix that takes it rewires only its data and reset.

It is signed off by signoff/colorado_fei_lp.toml with the locked
colorado_fei_lp.limits.toml (the block's limits and the power goal of 170
mW), the updated kit's corners and a [frozen] table that keeps
colorado_fei's ports, pins, pin order and outline: SIGNOFF PASS with 30
checks, setup +0.293 ns at the slow corner, hold +0.077 ns at the fast one
(release 1.2.1, runs/seed_attach_1.rst).

Views
-----

``make views`` writes the views of each routed database into
build/views/NAME. NAME is frozen for the committed flow's layout (build/route)
eco for the kit-update ECO (build/eco), metal for the metal-only change
on it (build/metal) and lp for the low-power derivative (build/lp/route),
and a database is left out while
its folder has no final.odb. ``make check-views`` holds every view to its
database, and ``make test-views`` shows that check failing on a spoiled copy.

=====================================  ===========================================================
file                                   content and how it is made
=====================================  ===========================================================
colorado_fei.gds                       the layout, a copy of the flow's final.gds
colorado_fei.lef                       abstract, pins and obstructions on Metal1 to Metal5 and
                                       TopMetal1 (write_abstract_lef -bloat_occupied_layers)
colorado_fei.v                         netlist without fill cells, a copy of the flow's final.v
colorado_fei_CORNER.spef               parasitics at slow, typ and fast, each extracted with its
                                       own rules (scripts/kit_rc.py scales the kit's capacitance
                                       by 1.12, 1.00 and 0.88)
colorado_fei_MODE_CORNER.lib           timing model of mode func or shift at each corner
                                       (write_timing_model)
func.sdc, shift.sdc                    each mode's constraints as the layout reads them, written
                                       flat by write_sdc after the tree
scan_chains.txt                        chain order traced from the DEF (see Scan)
clock_report.txt                       clock arrival (see Clocks and resets)
=====================================  ===========================================================

Each timing model comes from a session that holds one corner's Liberty only
(the stdcell and SRAM views at slow_1p08V_125C, typ_1p20V_25C or
fast_1p32V_m40C with the SRAMs' fast_1p32V_m55C). With several corners
loaded, a fast view would take the slow corner's clock-to-output and hide
hold misses at the chip. The models are written without the SDC's driving
cell on the clock ports, so the chip's own clock drive is what counts. The
ECO database's views use its own extraction rules, which add the kit
update's capacitance on Metal1 to Metal5.

The models leave out path exceptions that name -to or -through (in the func
mode the bound and the hold exclusion on scan_out), so they can be tighter
than the block's own constraints there.

Sign-off
--------

The sign-off command judges the block flat from its RTL, netlist, DEF and
GDS: function, timing in both modes at every corner, electrical rules, DRC
with the kit's main rules, LVS, antennas, the supply grid and IR drop. It
does not judge the views above against the layout, which the views check
does for ports, corners, nets and chain ends but not for timing. It leaves
out the kit's extra DRC rules and its density rules, which were run apart
(runs/drc_extra.rst: the 272 extra rules clean on both release 1.0
layouts and on both release 1.1 layouts, whose rule tables, density and
antennas gave release 1.0's results;
of the rule tables, offgrid marks Metal1 pin-purpose shapes inside the
kit's SRAM cells, which the chip's own deck will see too; density flags the
chip's fill), and it does not search the shift mode's crossings.

Release 1.0 is commit 82fe0f6. Both databases were rebuilt from a fresh
clone of it and signed off there (runs/release_1.rst). The frozen database
(closure-1): ``make signoff`` with ``--record`` ended SIGNOFF PASS with 29
checks passed and nothing in signoff/pending, and its release run ended
SIGNOFF PASS with 30 checks passed. Its worst slacks were these.

=====  ===============  ==========  =========
mode   corner           setup (ns)  hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  +0.210      +0.270
func   typ_1p20V_25C    +1.551      +0.158
func   fast_1p32V_m40C  +2.048      +0.079
shift  slow_1p08V_125C  +1.799      +0.270
shift  typ_1p20V_25C    +3.490      +0.146
shift  fast_1p32V_m40C  +4.455      +0.067
=====  ===============  ==========  =========

The kit-update ECO database is judged by its own configuration
(signoff/colorado_fei_eco.toml), whose corners carry the updated
capacitance: SIGNOFF PASS with 30 checks passed in the same fresh clone,
setup +0.209 ns and hold +0.075 ns, and its release run ended SIGNOFF PASS
with 31 checks passed.
runs/kit_eco.rst gives the ECO and its figures.

Release 1.1 is commit 3a99cf1. All three databases were rebuilt from a
fresh clone of it and judged there with the release bars
(runs/release_1_1.rst): SIGNOFF PASS colorado_fei with 30 checks passed,
SIGNOFF PASS colorado_fei_eco (with its 1,260 spares) with 31, and SIGNOFF
PASS colorado_fei_metal (the metal-only change) with 31, its [frozen] check
keeping ports, pins, pin order, outline, base_layers and clock_tree. The
kit-update database with spares and the metal database read the same worst
slacks, setup +0.204 ns at the slow corner and hold +0.077 ns at the fast
one; the metal database draws 203.2 mW against 203.3 mW. The
database that goes to the chip is colorado_fei_eco, whose base layers the
metal database shares: colorado_fei_eco keeps release 1.0's register
behaviour (ENABLE resets to 1, CONFIG REVISION reads 0), and
colorado_fei_metal is its metal revision with the behaviour of the section
above, on the same base masks. The runs on each are in runs/spares_1.rst and
runs/metal_1.rst.

Release 1.2 is commit 356c9d1. All four databases were rebuilt from a fresh
clone of it and judged there with the release bars (runs/release_1_2.rst):
SIGNOFF PASS colorado_fei (30 checks), colorado_fei_eco (31),
colorado_fei_metal (31) and colorado_fei_lp (31). The three released
databases' final DEFs are those of release 1.1, byte for byte. The database
that goes to the chip in this release is colorado_fei_lp; colorado_fei_eco
and colorado_fei_metal stay available on the same outline and pins.

Release 1.2.1 is commit 20c4237. It mends the control unit's seed attach,
and all four databases were laid out again with the mended RTL and signed
off from a fresh clone by one ``make signoff`` with ``--record``
(runs/seed_attach_1.rst): SIGNOFF PASS colorado_fei (29 checks, setup
+0.556 ns, hold +0.090 ns), colorado_fei_eco (30, +0.191 and +0.092 ns),
colorado_fei_metal (30, the same slacks) and colorado_fei_lp (30, +0.293 and
+0.077 ns). Their outline, macro places and grid are release 1.2's. The pins
keep their edges and layers but moved along them (the register port's group
from about x = 1,720 um to 1,170 um on the south edge; the table above
gives the new places), and the base layers and netlists are new, so the chip
takes their views again. The databases of releases 1.0 to 1.2 carry the
seed-attach fault. The database that goes to the chip is colorado_fei_lp as before.

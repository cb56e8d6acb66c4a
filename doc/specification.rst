Colorado-FEI specification
==========================

Colorado-FEI is the error-pattern generator of the conformance tester. It takes
RS(544,514) codewords from the traffic generator, corrects each one, adds an
error pattern of a requested class and sends the result on to the link block.
Every pattern is checked by decoding it again before it leaves, so the tester
knows that a pattern of the flagged class really is flagged by a
bounded-distance decoder, and that a pattern of the miscorrect class really
makes such a decoder settle on the wrong codeword.

The ports and registers are specified in the interface document
(Colorado-FEI interface). This document describes what the block does and how
it is built.

RTL freeze
----------

The RTL is frozen at commit cbc5f7c ("Core reset: stretch counter cleared by
the synchronized reset"). The routed layout of that RTL meets setup and hold
in the flow's extraction in both modes at both corners, so no later run has
asked for an RTL change. A change to rtl/ from here on needs a reason from a
sign-off report, a review finding or a failing test, named in its commit
message. At freeze the floorplan, sized for 66% utilization at the start,
gives a core of 2616.48 x 1867.32 um (4.886 mm2) and a die of
2636.64 x 1890.00 um (4.983 mm2).

The code
--------

The code is the RS(544,514) code of IEEE 802.3 Clause 91 (clause 91.5.2.7).
Symbols are elements of GF(2^10) built with the field polynomial
x^10 + x^3 + 1, and alpha is the class of x (0x002). The generator polynomial
has the roots alpha^0 to alpha^29, so the code corrects t = 15 symbol errors
and its minimum distance is 31.

A codeword is the polynomial c(x) = c_543 x^543 + ... + c_1 x + c_0. The
stream carries the coefficient of x^543 first. We call the position of a
symbol in the stream its stream index s, and the power of x its exponent p,
with s = 543 - p. The syndromes are S_j = c(alpha^j) for j = 0 to 29.

A codeword travels as 136 words of four 12-bit entries. Entry e of word w holds
the symbol with stream index 4w + e and sits in bits 12e+11:12e. An entry holds

========  ==========================================================
bits      content
========  ==========================================================
9:0       symbol
10        marker: the symbol was injected by this block
11        even parity: the XOR of bits 10:0
========  ==========================================================

The three classes
-----------------

Each request names one class in its descriptor. The block draws a pattern of
that class, adds it to the corrected codeword and decodes the result (the
check). The pattern is sent only when the check agrees with the class.

==========  ====  ==================================================  =====================================================
class       code  pattern                                             the check agrees when
==========  ====  ==================================================  =====================================================
flagged     0     16 nonzero symbols at 16 distinct stream indices    the decoder flags failure
miscorrect  1     16 of the 31 symbols of a minimum-weight codeword   the decoder does not flag failure, and its
                                                                      corrections are exactly the other 15 symbols of that
                                                                      codeword, by stream index and value
failure     2     17 to 30 nonzero symbols at distinct indices        the decoder flags failure
==========  ====  ==================================================  =====================================================

Code 3 is reserved. A frame that carries it is dropped as malformed.

For the miscorrect class we build a codeword of weight 31 on a drawn support.
We draw 31 distinct exponents p_0 < p_1 < ... < p_30 and a nonzero value
x_30, and solve

    sum over i = 0..29 of x_i beta_i^j = x_30 beta_30^j,   j = 0 .. 29,

with beta_i = alpha^(p_i). The polynomial sum x_i x^(p_i) then has all 30
syndromes zero, so it is a codeword. The matrix is a Vandermonde matrix in the
distinct column values beta_i, so every leading minor is nonsingular,
Gauss-Jordan elimination in natural row order never meets a zero pivot, and
the solution is unique. Because the code is MDS, no x_i is zero.

The 31 symbols are ordered by stream index. The first 16 in stream order
(the largest exponents p_30 down to p_15) are injected. A bounded-distance
decoder that receives the corrected codeword plus these 16 symbols is 15
symbols away from the codeword plus the whole weight-31 word, so it corrects
the other 15 positions (p_14 down to p_0) with the values x_14 to x_0.

Example. If the exponents drawn are 0, 1, ..., 30, the injected symbols sit at
stream indices 513 to 528 and the decoder's 15 corrections sit at stream
indices 529 to 543.

Drawing a pattern
-----------------

Patterns come from two 32-bit Galois shift registers. One step of a register
with state s and tap mask T is

    s = (s >> 1) XOR (T if bit 0 of s was 1, else 0)

==================  ============  =========================================
generator           tap mask T    use
==================  ============  =========================================
first draw          0x80200003    the first pattern of every request
redraw              0x80000057    every later pattern of a request
==================  ============  =========================================

Both masks give the full period of 2^32 - 1 from any nonzero state. A number
is drawn by taking ten steps and then reading bits 9:0 of the state, so every
number lies in 0 to 1023.

The main state M belongs to the first-draw generator. At reset M is the reset
value of the seed register (0x1D872B41). A seed written to the register is
attached to the next request that is registered after the write (see the
interface document), and M is loaded with it when that request's first draw
begins. First draws are made one request at a time in arrival order, so the
pattern of a request depends only on the seed and on the requests before it.

A first draw starts from M and uses the first-draw mask. When it ends, M takes
the final state, and the request keeps a copy of the same state as its own
redraw state D. A redraw starts from D, uses the redraw mask, and stores its
final state back in D. Redraws therefore never move M, and the patterns of a
request do not depend on when its redraws happen.

A draw takes numbers in this order:

1. The error count k. It is 16 for the flagged class and 31 for the miscorrect
   class. For the failure class it is the descriptor's count if that lies in 17
   to 30. Otherwise numbers are drawn until one has bits 3:0 below 14, and k is
   17 plus bits 3:0.
2. The positions. Numbers are drawn until k distinct ones below 544 have been
   taken. A number of 544 or more, or one already taken, is skipped. Each taken
   number is an exponent p, at stream index 543 - p.
3. The values. Numbers are drawn until k nonzero ones have been taken (one for
   the miscorrect class). Zero is skipped. For the flagged and failure classes
   the i-th value goes to the i-th position in ascending stream index. For the
   miscorrect class the one value is x_30, at the largest exponent.

Every registered request makes its first draw, even when its input later
proves uncorrectable. That keeps the sequence of M independent of the data.

Request flow
------------

A request is one well-formed input frame. It passes through these steps.

1. Receive. The input port writes the 136 words into a free receive slot and
   checks the framing and the parity of every entry. The request is registered
   when its last word is accepted.
2. Draw. The selector draws the first pattern (see above). For the flagged and
   failure classes it writes the pattern records at once. For the miscorrect
   class it builds the 30 rows of the system and streams them into a free
   solver engine, whose solution then completes the records.
3. Pass 1. The receive slot is read in an unbroken 136-cycle window into the
   decoder. If the decoder corrects the codeword, its corrections are written
   back into the receive slot by read-modify-write, and the slot holds the
   corrected codeword until its last check ends. If the decoder flags failure,
   the input is uncorrectable.
4. Pass 2, the check. The injector reads the corrected codeword, adds the
   pattern, sets the marker on each injected entry, regenerates every parity
   bit, writes the result into a send slot and feeds the same words to the
   decoder.
5. Verdict. The decoder's result is compared with the class. If it agrees, the
   request is ready for output. If it disagrees, the disagreement is counted, a
   new pattern is drawn from the request's redraw state, and step 4 runs again
   into the same send slot. On the fifteenth disagreement the request is sent
   with the pattern of its last check and the check-failed flag.
6. Output. Requests leave in arrival order. The output port streams the send
   slot with the verdict on the start word.

Pass 1 starts only when the whole frame is in its receive slot, so a pause in
the input stream never holds the decoder, and reception overlaps the passes of
older requests.

An uncorrectable input is sent on with its received symbols, no pattern and
the input-uncorrectable flag. Its markers are cleared and its parity bits are
regenerated. It still makes its first draw, and waits for that draw to finish
before it takes a send slot, so that no late write from an engine can reach a
slot that has been handed to a newer request. Its pass 2 copies it into the
send slot and its decoder result is not used. It consumes no CHECK_FORCE count
and its redraw count is 0.

Resources are granted in arrival order, with the rules below. They exist to
avoid deadlock, because output is in order and there are only four send
slots, six receive slots and one selector.

* A send slot is taken when a request starts its first pass 2, and pass-2
  windows go in arrival order: no request starts a pass 2 while an older
  request waits for one. A request whose check is still in the decoder is not
  waiting, nor is one whose new pattern is still being drawn or solved, so
  checks of several requests overlap in the decoder's stages.
* The selector serves the oldest request that waits for a redraw first, and
  otherwise the next first draw in arrival order. It may hold one drawn
  system while every engine is busy, and hands it to the first engine that
  becomes free. A request counts as waiting for an engine only once its
  system is drawn.
* Engines always finish and their solutions are always written, because the
  pattern slot of a request is its own (the pattern slot number equals the
  receive slot number).
* The decoder serves pass 1 and pass 2 windows back to back. When both kinds
  wait, it alternates between them.

Throughput
----------

Each request needs two decoder windows of 136 cycles, so flagged and failure
requests leave every 272 cycles at best. A miscorrect request also needs a
solve of at most 935 cycles (931 as built), so with E engines they leave every
935/E cycles at worst, and never faster than 272. With the planned two engines
that is 467.5 cycles.

The testbench's workload run measures both figures as the mean number of cycles
between the starts of consecutive output frames of one class, in a block of
requests of that class sent back to back. The first four frames of a block
fill the pipeline and the last four drain it, so both are left out, and the
miscorrect interval is taken over whole rounds of the engines. The limits are
a flagged and a failure interval of at most 272 cycles each, and a miscorrect
interval times ENGINES of at most 936 (935 plus the rounding of the mean).

Units
-----

==============  =================  ===========================================================
unit            instance           function
==============  =================  ===========================================================
input port      u_stream_in        ``in_`` handshake, framing and parity checks, descriptor capture
slot store      u_slots            6 receive and 4 send slot SRAMs, read capture, RMW of pass 1
decoder         u_decoder          syndromes, key-equation solver, Chien search and Forney
selector        u_selector         generators, position map, values, system builder
solver engines  u_engine[0..E-1]   Gauss-Jordan elimination over GF(2^10)
pattern store   u_records          2 record SRAMs
injector        u_injector         pattern add, markers, parity, check comparison
control         u_control          request order, slot, window and engine grants, redraws
output port     u_stream_out       ``out_`` handshake and verdict
register port   u_regs             req/ack port on cfg_clk, crossing, registers and counters
==============  =================  ===========================================================

Decoder
~~~~~~~

The decoder has three stages, as in the Reed-Solomon decoder core datasheet
(sections 1 and 4): syndromes, the key-equation solver, and Chien search with
Forney's formula. Each stage holds one codeword and needs at most 136 cycles,
so windows follow each other without a gap. The syndrome stage takes four
symbols a cycle. The key-equation solver runs the Berlekamp-Massey iterations
and the Chien and Forney stage tests four positions a cycle.

The decoder flags failure when the length L of the Berlekamp-Massey register
exceeds 15, or when the number of the locator's roots among the 544 positions
differs from L. It then reports no corrections. Note that L, not the degree of
the locator polynomial, is compared: syndromes of (1, 0, ..., 0) give the
locator 1 with L = 1, which must be flagged. The result of a window (failure flag, number of
corrections, and up to 15 corrections by ascending stream index with their
values) is loaded exactly 268 cycles after the cycle of the window's last
word, whatever the data, and is held until the next result.

=========================================  ======
decoder step                               cycles
=========================================  ======
input register and last syndrome update    2
key-equation solver                        106
Chien search and the root list             138
Forney values and result load              22
total, last word to result                 268
=========================================  ======

The key-equation solver runs the inversionless Berlekamp-Massey iterations at
three cycles each on one bank of 16 multipliers, and then forms the error
evaluator on the same multipliers. Forney's formula takes one error value a
cycle with a four-stage pipelined inverse.

Solver engine
~~~~~~~~~~~~~

An engine holds the 30 rows of 31 symbols in a pivot register and a 29-row
ring of registers. It loads one row a cycle. Each of the 30 pivot steps then
takes 30 cycles. In the first 29 cycles the ring rotates and each other row is
updated once as row + f x pivot, where the pivot row is already normalized and
f is that row's symbol in the pivot column. In the thirtieth cycle the row
that will be the next pivot leaves the ring, multiplied by its own inverse, and
the old pivot row takes its place. The next pivot row is the first row updated
in each step, so its inverse has 28 cycles to be computed in a pipelined
inverter. The factor f is taken from the row behind the ring's head and
registered a cycle early, so the column select is not on the update path.
After the last step the right-hand column holds the solution, which is copied
out in one cycle. Load (30), steps (900) and the copy (1) make 931 cycles,
within the 935 that the requirement allows.

Pattern records
~~~~~~~~~~~~~~~

Each request owns the pattern slot with the number of its receive slot. A
pattern slot holds up to 32 records, in ascending stream index, at words
32n to 32n + 31 of record SRAM (slot mod 2), with n = slot div 2.

=========  ===================================================
bits       field
=========  ===================================================
9:0        stream index
19:10      value
20         inject: the symbol is added to the codeword
21         last: the final record of the pattern
31:22      zero
=========  ===================================================

Miscorrect patterns hold all 31 records, with inject set on the first 16.
The other 15 are the corrections that the check expects.

Floorplan
---------

The outline is a 1.4:1 rectangle sized for 66% utilization at the floorplan,
counting the cells as scan flops and the macros. The first full synthesis
gave 2.42 mm2 of cells (26,995 flops counted at the scan flop's size) and
0.81 mm2 of macros, so the core is 2616.0 x 1867.3 um (4.88 mm2) and the die
2636.2 x 1890.0 um with a 10 um margin. Each engine is about 0.6 mm2 of cells,
9,717 flops of them, so the two engines and the band between them do not fit
the 1,400 um between the macro columns, and cells spread into the corridors
of the macro columns.

=====================  ==================================================================
region                 contents
=====================  ==================================================================
west column            three face-to-face pairs of receive slots stacked back to back from
                       the south edge (u_rx4/u_rx5 lowest, then u_rx2/u_rx3, then
                       u_rx0/u_rx1), each pair's pins facing a shared 160 um channel;
                       ``in_`` pins on the west edge above the stack
middle band            input port, decoder, injector, selector and control, with the
                       engines north and south of the band
beside the band        the record pair (u_records), face to face at x = 777 um between
                       the receive column and the selector
east column            two face-to-face pairs of send slots at the north and south
                       corners; ``out_`` pins and the output registers between them
south edge, centre     register port, reset synchronizers, ``reg_``, ``scan_``, clock and reset
                       pins; no macros on the south edge
=====================  ==================================================================

The SRAMs are never rotated. A pair is one macro in R0 above its partner in
MX, so their pins face a 160 um channel, and the backs of two stacked pairs
keep a 40 um channel. Both columns stand 20 um in from the core's side edge,
so the wires that run along a column have tracks of their own. The 524 read
capture flops stand in the first two rows in front of their SRAM, each
centred on its A_DOUT pin, and are fixed there before global placement,
because the slow-corner access time (5.27 to 5.5 ns) leaves no time for a
wire across the die before the capture flop.

A signal route can't cross an SRAM upright, since the SRAM's own Metal4 and
its supply pins fill that layer and Metal5 runs across. Logic placed in a
pocket beside a pair is therefore wired round the pair's open end, up to four
times its distance. So only the rows in front of the pins (the halo and four
rows, for the capture flops and the drivers of the SRAM inputs) take cells in
a pin channel, and the rest of each channel, the back channels (out to the
core's edge beside a column) and the strips between the SRAMs and the core
edges are placement blockages (0.55 mm2 in all). A pair's channel carries
about 220 nets (write data, address and enables in, the capture flops'
outputs out), and all of them leave through the end that opens to the core,
so the channels stay 160 um wide, the record pair stands 150 um east of the
receive column, and a soft blockage 30 um deep keeps logic out of each
channel's open end, where the gcells are cut by the SRAM corners. The outline is the RTL
freeze's, kept as fixed figures, and the cells fill 68.6% of the free area at
the floorplan. The reasons and the runs behind these figures are in
runs/route_2.rst and runs/closure_1.rst.

Signals route on Metal1 to Metal5. The power grid has Metal1 rails under the
rows, Metal5 straps over every SRAM that cross its Metal4 supply pins (VDD!,
VDDARRAY!, VSS!), and TopMetal1 straps (2.2 um at a 75.6 um pitch) that are
the block's supply pins. TopMetal2 belongs to the chip, whose straps feed the
TopMetal1 pins where they cross.

Timing budget
~~~~~~~~~~~~~

At the slow corner a register-to-register path in the core has 6.25 ns less
0.19 ns of setup uncertainty, 5% late derate on the data path and the
capture flop's setup (about 0.33 ns for the scan flop), so about 5.45 ns of
logic and wire after clock-to-output. An SRAM read already takes 5.27 to
5.5 ns of that, so the capture flop needs the SRAM clock taken early: the
clock tree gives the SRAM clock pins 0.6 to 1.2 ns less latency than the
flops, since their address and data setup have over 0.5 ns to spare.
The input stream has 6.25 - 2.5 = 3.75 ns from the west pins to the first
flop, and the output stream 3.15 ns from the last flop to the east pins, so
``out_`` signals leave straight from flops beside their pins.

Clocks, resets and modes
------------------------

=============  ========  =============================  =========================================
clock          port      period                         domain
=============  ========  =============================  =========================================
core           clk       6.25 ns (160 MHz)              everything but the register port's outer side
configuration  cfg_clk   20 ns (50 MHz), asynchronous   register port, outer side
scan shift     both      40 ns (25 MHz), mode shift     every scan chain
=============  ========  =============================  =========================================

rst_n resets the core. It asserts asynchronously. Its release is synchronized
to clk by two flops and then stretched by 16 clk cycles (100 ns), so the core
leaves reset no earlier than 18 clk cycles after rst_n rises. The stretch is
longer than four cfg_clk periods, so a register request that the outer side
had already seen acknowledged has been dropped before the core looks at
requests again, and a completed access is never repeated.

cfg_rst_n resets the register port's outer side, with its release synchronized
to cfg_clk by two flops. The core keeps running. An access in flight is either
completed in the core or not started, never done in part, because the held
address, write flag, write data and read data have no reset and load only
while their side is idle. After cfg_rst_n ends, the outer side raises no new
request until its synchronized acknowledge is low.

The two resets, and what each does alone, are specified with the ports in the
interface document.

============  ========  ==========  =========================================
mode          scan_en   scan_mode   use
============  ========  ==========  =========================================
func          0         0           normal operation
shift         1         1           scan shift, both clocks at 40 ns
============  ========  ==========  =========================================

In scan_mode the reset synchronizers and the stretch are bypassed, so the
reset pins reach every flop directly.

Test
----

Every flop is a scan flop in one of 16 chains, stitched by placement: 15 on clk
and one on cfg_clk, so no chain crosses domains, and no chain ends on the first
stage of a synchronizer. The engines and the decoder stages are clock-gated
through the kit's scan clock gate (sg13g2_slgcp_1), which scan_en holds open.
The scan ports stand in the RTL with scan_out tied low. The chains are
stitched in the layout.

Release 1.1: spare cells and a metal-only change
------------------------------------------------

The database that goes to the chip is the kit-update one (colorado_fei_eco).
Release 1.0 holds no spare cells, so once its base masks are made any logic
fix would need new ones. Release 1.1 puts spare cells into that database and
proves them with a functional change made in metal alone, signed off as a
third database, colorado_fei_metal. The frozen database, its flow and its 1.0
sign-off stay as they are.

Spare cells
~~~~~~~~~~~

A cluster holds 16 spare cells and the tie cells that hold their inputs:

=====================  =====  ==================================================
cell                   count  use in a fix
=====================  =====  ==================================================
sg13g2_nand2_2         2      any two-input function with the inverters
sg13g2_nor2_2          2
sg13g2_inv_2           2      polarity changes, such as a register's reset value
sg13g2_and2_2          1
sg13g2_or2_2           1      a term added to a sum, such as a read bit
sg13g2_xor2_1          1      parity, comparison
sg13g2_mux2_1          1      a select or a hold
sg13g2_a21oi_1         1
sg13g2_o21ai_1         1
sg13g2_buf_4           1      a long wire out and back
sg13g2_sdfrbp_1        1      a new register bit
sg13g2_antennanp       2      an antenna fix, since a metal change cannot add a diode
sg13g2_tielo           3      holds 23 spare inputs low; constants for a fix
sg13g2_tiehi           2      holds 10 spare inputs high; constants for a fix
=====================  =====  ==================================================

None of these is a cell that the kit update bans. The plan gives one tiehi and
one tielo a cluster; the Liberty's fanout limit of 8 holds for a tie cell's
output as for any other, and the electrical repair already splits every tie
net of the design at 8 loads, so the 33 tied inputs of a cluster take five tie
cells (8 + 8 + 7 low, 8 + 2 high), 21 cells in all. Every input is tied, the
diodes' pins too, so each output sits at a known level: the spare flop's CLK,
RESET_B, D, SCD and SCE are tied low, which holds it in reset with Q at 0,
clocked by nothing and in no chain until a fix connects it. Outputs are left
open.

Clusters stand on a square grid of 260 um pitch over the core, centred on it,
wherever a grid point lies in the standard-cell area (rows that no SRAM, halo
or blocked channel covers), and are named spare_ROW_COL_TYPE_N by grid row
and column (0 at the south-west), cell type without the kit's prefix and
drive, and an index. Eight more stand off the grid and are named
spare_NAME_TYPE_N: one in the middle of each of the six SRAM pairs' pin
channels (rx01, rx23, rx45, tx01, tx23 and rec, named by pair), in the
blocked middle between the two bands of capture rows, since a route can't
cross an SRAM and a capture flop mid-channel is far from either end; and two
beside the register port and the control unit (regs and control), at the
mean place of each unit's registers, where small fixes are likeliest. The
register port's cluster records nets of both clocks, every other cluster
those of clk. The core's standard-cell area is 3.53 mm2 (4.886 mm2 of
core less 0.807 mm2 of SRAMs and 0.551 mm2 of blocked channels, from the
floorplan's report), which a 260 um grid covers with about 52 points: about 60
clusters and 1,260 cells, about 1% of the logic cells.

The clusters go in with the kit-update ECO (eco/kit_update.tcl), after the
banned cells are swapped and in the same incremental routing round: each
cluster's cells are put at its point and legalized into free sites around it
with every other cell held, then fixed and marked dont_touch, so that the
repair that follows and the fill leave them alone. A channel cluster is
packed row by row onto free sites of the channel's middle, and the cluster's
box is then cut out of the channel's placement blockage, so that the placement
check sees no cell under a blockage; the rest of the blockage stays. The floorplan and scan check counts a flop whose name and ties mark
it as a spare as a spare, not as a flop without scan, and fails on any other
flop that is in no chain.

When the clusters are placed, the ECO records beside each one the nearest
clock net that a spare flop may take, and the nearest reset net:

* clock: a leaf net of the register tree of the cluster's own clock (clk,
  or cfg_clk for the register port's clusters) whose path from the root
  passes no clock gate, which drives registers and no SRAM clock pin, which
  has fewer than 8 sinks (Liberty's fanout limit), and whose arrival at the
  slow corner lies within the spread of the registers' arrivals;
* reset: a net of the reset tree, driven by a buffer of the tree, with fewer
  than 8 loads.

Every leaf of the register tree arrives within the registers' spread, since
the registers' arrivals are the leaves' own, so the last clock condition
removes no net; it stays as a guard for a tree that a later ECO changes. The
nets that pass are not always near: on the kit-update database (spare report
of the signed-off run) the recorded clock net lies more than 300 um from its
cluster for 29 of the 61 recorded clock nets, 911 um at most (median 264 um),
and the reset net for 39 of 61, 1,895 um at most, because the tree's leaves
with a free load are few. A fix that takes a spare flop far from a recorded
net either routes that far, at the delay given below, or takes a nearer leaf
and splits its load. This is a weakness of the grid, listed in the design
review. ``make spare-flop-probe`` joins the spare flops of a near and two
remote clusters to their recorded nets on a copy of the database: the leaf
911 um away gives the spare flop a clock 34 ps later than every register,
raises the clock slew on that leaf to 0.185 ns at the typical corner, over
the limit of 150 ps, and slows its registers enough to take the design's
setup slack from +0.285 to +0.035 ns in the flow's extraction. A fix that
needs a register therefore takes a spare flop near a leaf with a free load,
or splits a nearer leaf, rather than a plain wire of several hundred
micrometres; the near case (14 um) stays in the registers' spread at
0.10 ns of slew. A connection through a spare buffer was not tried.

The spare report (make spare-report) gives the count by cell type, the
spares' share of the logic cells and of the cell area, the largest Manhattan
distance from any logic cell to the nearest cluster and to the nearest spare
flop, and for each cluster its recorded clock and reset nets with their sink
counts and arrivals.

Delay of a fix
~~~~~~~~~~~~~~

A fix goes from the logic out to a cluster and back. Its wire is taken in
equal legs on Metal2 and Metal3 at the updated kit's slow-corner resistance
and capacitance (2.535 and 1.543 ohm/um, 0.2178 and 0.2355 fF/um, in the
layer rules that the kit update writes), and its delays from the slow
Liberty's tables (1.08 V, 125 C): the growth of the driving cell's delay
under the wire's load, taken for an sg13g2_nand2_2, the Elmore delay of the
wire out, the spare's delay at its input slew (never below the nominal
0.3 ns) and its load (the wire back and one sg13g2_nand2_2 input), the wire
back, and the growth of the next stage's delay at the slew that arrives
there. The near case is 60 um each way, the distance from the register port's
logic to its own cluster; the remote case is 532 um each way, the largest
Manhattan distance from a logic cell to the nearest cluster that the spare
report measures on the kit-update database (a cell at 10, 465 um, near the
rx45 pin channel's cluster). scripts/spare_delay.py derives the table, which
is committed as doc/spare_delay.txt with the command that made it.

==============  ==========================  ============================
spare           near, 60 um (ns)            remote, 532 um (ns)
==============  ==========================  ============================
sg13g2_buf_4    0.360                       1.195
sg13g2_inv_2    0.256                       1.454
sg13g2_nand2_2  0.318                       1.742
sg13g2_nor2_2   0.348                       1.926
sg13g2_and2_2   0.387                       1.401
sg13g2_or2_2    0.429                       1.429
sg13g2_a21oi_1  0.458                       2.839
sg13g2_o21ai_1  0.522                       3.152
sg13g2_mux2_1   0.507                       1.888
sg13g2_xor2_1   0.501                       2.842
==============  ==========================  ============================

Each figure is the slack that a path needs for a fix through that spare,
the worst over the cell's arcs, rise and fall. A path with 0.522 ns of slack
at the slow corner can take any spare of a near cluster, and one with
3.152 ns any spare of the remote one; a remote fix on a path with less slack
takes the cluster's sg13g2_buf_4 to drive the long wire (1.195 ns). Left out
of the figures: crosstalk, vias, a route longer than the Manhattan distance,
the wire that the fix takes away, the wire's resistive shielding (which
makes the figures pessimistic), and hold at the fast corner, which a fix
checks on its own paths.

The functional change
~~~~~~~~~~~~~~~~~~~~~

==============  ===================  ======================  ======================================
register        field                release 1.0             release 1.1 (colorado_fei_metal)
==============  ===================  ======================  ======================================
CONTROL (0x00)  bit 0 ENABLE reset   1: frames are taken     0: no frame is taken until ENABLE is
                                     from reset on           written, so SEED and CHECK_FORCE can be
                                                             set first
CONFIG (0x08)   bits 15:8 REVISION   read 0                  read 1
==============  ===================  ======================  ======================================

The RTL, the interface, this specification's register text, the model, the
bench and the four-state run's expectations change by a patch in eco/, which
make applies to a copy; the files of releases 1.0 stay as they are.

In the kit-update netlist ENABLE is held inverted: its flop
(u_regs.enable, an sg13g2_sdfrbpq_1 that resets to 0) stores NOT ENABLE, an
sg13g2_a21oi_1 gives its next state, and inverters give ENABLE to its loads.
The CONFIG read reaches bit 8 of the core's read data through an
sg13g2_nand4_1 of the other registers' bit 8, which an sg13g2_a22oi_1 selects
with the read strobe. Synthesis shares the address decode between the
registers, so no single net is high for address 0x08 alone, but two decode
nets are: one for bits 3:0 = 8 with bit 7 low, one for bits 6:4 low. The fix
therefore takes four spare cells and no flop, each the nearest spare of its
type to the cells that it joins (metal_change.tcl picks them by distance):

1. ENABLE: the flop's Q goes to a new net, which drives a spare sg13g2_inv_2
   whose output takes the old Q net, so every load of NOT ENABLE is unchanged;
   the next-state net goes through a second spare sg13g2_inv_2 to the flop's
   D. The flop then stores ENABLE, and its reset gives ENABLE = 0. The next
   flop of the scan chain takes its scan input from the new Q net, so the
   chain's polarity and order stay as they are.
2. REVISION: a spare sg13g2_and2_2 joins the two decode nets into the
   address-0x08 decode, and a spare sg13g2_or2_2 adds it to bit 8's read
   value before the read-strobe select, so CONFIG reads ENGINES | 1 << 8 and
   every other register's bit 8 is unchanged.
3. The used spares' inputs leave their tie nets.

No cell is added, removed, moved or resized, fill included; the changed nets
are routed again on Metal1 to Metal5. A changed net that then breaks an
antenna rule takes the free spare diode (sg13g2_antennanp) nearest to its
load farthest from the driver, whose pin leaves its tie net, and is routed
again; two such rounds at most, after which any antenna violation left
stops the script. A violation on a net that the change did not edit also
stops it, since it is not the change's to repair. Each edit, its net names and the slack
of each path that it touches are recorded in the metal-only ECO's run record.
The patched RTL is synthesized as the reference, and the metal netlist is
proved equal to it by the project's equivalence check and the sign-off
command's.

Release 1.2: a low-power derivative
-----------------------------------

colorado_fei_lp is a second implementation of release 1.0's function with
clock gates added where the workload shows registers that are clocked to no
purpose. It goes to the chip in place of colorado_fei_eco: the outline, macro
places, pins, pin order and power grid are the same, and software sees the
release 1.0 registers (ENABLE resets to 1, REVISION reads 0). The goal is at
most 170 mW on the workload at the typical corner, against 203.3 mW for
colorado_fei_eco. The three released databases are not changed by it.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off command's per-instance power table of colorado_fei_eco's
release run, charged to units and kinds by scripts/power_report.py (make
power-report-eco), gives the figures below (mW at the typical corner, on the
workload's own activity).

===============================  ======  ==============================================
part                             mW      note
===============================  ======  ==============================================
engines' ring registers          94.3    17,980 flops; 69.0 mW of it is their clock pins
clock tree                       43.9    23.7 mW of it in the two rings' subtrees
other registers                  44.5    9,075 flops
combinational cells              17.2
SRAMs                            3.4
===============================  ======  ==============================================

Register clock pins take 109.3 mW in all, register data 29.5 mW. The timer
charges an sg13g2_sdfrbpq_1 0.0437 pJ for a clock cycle with its data steady,
both the Liberty's unconditional clock table and its table for the state
at hand (0.0107 to 0.0109 pJ an edge each at typical), so a flop that is
clocked to no purpose costs 7.0 uW at 160 MHz, and its leaf buffer 4.1 fJ a
cycle more to swing its 2.9 fF clock pin at 1.2 V.

Column gates in the engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No step after step k reads columns 0 to k of the ring. Step k reads column k
for the factor and column k + 1 for the next pivot's inverse, and the unload
reads only the right-hand column. Each ring column of 290 flops therefore has
a clock gate of its own (g_column_gate[j], j = 0 to 29), and the right-hand
column keeps the ring gate (u_ring_gate). Column j's gate opens when the
ring gate would, that is on a row load or in a solve cycle other than the
first normalize cycle, and while live bit j is set. The 30 live bits are a
thermometer register that is full after reset and after the solution has been
copied out, and loses its lowest set bit in the last cycle of each step, one
cycle before the column stops being read. The enable is the ring enable ANDed
with a register output, so no path joins the column select to the update
path. The first normalize cycle keeps every gate shut, as the ring gate does;
a gate that opened there would shift 29 columns and leave the others, which
loses row 1. A dead column holds the zeros that its step left (the old pivot
row, which holds the one, joins the ring after the gate has shut), so the
pivot row's dead columns stay zero as in release 1.0. scan_en opens every
gate, as it opens the present ones. Column 29 goes dead only when the solve
ends, so its gate saves nothing; it stays, so that every column is built the
same way.

Per solve, a column j < 30 is clocked for the 30 load cycles and then for
30 (j + 1) - 1 solve cycles, against 929 before, which takes away 45.3% of
the ring's clock edges (15,749 of 28,799 column edges a solve are left).
Charged at the table's clock-pin figure, the rings save 45.3% of 69.0 mW,
31 mW, and their subtrees 45% of 23.7 mW, 11 mW: 42 mW in all.

Clock gates outside the engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five groups of registers outside the engines share one load enable, are
clocked every cycle and hold their value through almost all of the workload
(their outputs change on 0.02 or fewer of the clock cycles). Each takes one
gate of its own in place of its hold multiplexers; the select between the
group's entries stays.

========================================  =====  =====  ============================  ===========
group                                     flops  mW     enable                        enable high
========================================  =====  =====  ============================  ===========
u_selector.u_map exponents and powers     620    3.51   taken                         6%
u_injector stage_index_q and stage_value  600    3.46   a fetched record is written   under 1%
u_stream_out fifo data, start and end     400    2.15   push                          33%
u_selector.u_builder row                  310    2.02   start or advance              under 5%
u_control request_q                       294    1.91   register_valid                under 1%
========================================  =====  =====  ============================  ===========

Together they hold 2,224 flops and 13.1 mW. With their clock pins stopped in
the cycles in which the enable is low (7.0 uW a flop), the five save about
10 mW, and their leaves about 2 mW more. The FIFO's one gate clocks all
eight entries on every push; a gate for each entry would save about 0.6 mW
more, for seven more gates. The other groups that hold (redraw_state, 192
flops, 1.0 mW; u_regs.count, 96 flops, 0.6 mW; and smaller ones) are left as
they are, because a gate and its enable path buy too little there.

Expected power
~~~~~~~~~~~~~~

From 203.3 mW, the column gates take about 42 mW and the other five gates
about 12 mW; the 65 new gate cells and the 66 spare flops, now clock sinks,
add under 1 mW. The derivative should read about 150 mW against the goal of
170 mW. Idle and all-engines-busy figures are not part of the goal and were
not measured.

The derivative's RTL
~~~~~~~~~~~~~~~~~~~~

rtl/ is the released RTL and is not changed. lp/rtl.patch holds the
derivative's difference, and make applies it to a copy (build/lp/src) that
the derivative's synthesis, bench runs and sign-off read. It changes these
files:

==========================  ===================================================
file                        change
==========================  ===================================================
solver_engine.sv            live thermometer, 30 column gates, ring by column
selector_map.sv             gate on the sorted list
selector_builder.sv         gate on the row
selector.sv                 scan_en to the map and the builder
injector.sv                 gate on the staged records
control.sv                  gate on the request fields
stream_out.sv               gate on the FIFO entries
colorado_fei.sv             scan_en to the selector, injector, control and
                            stream_out
tests/unit/selector_tb.sv   scan_en held low in the selector's unit bench
tests/unit/selector.sh      the clock gate's model in that bench
==========================  ===================================================

The top's ports, the register map and every cycle at the ports are release
1.0's, so the locked bench runs on the copy unchanged, with the same
throughput (bench_flagged_interval 272, miscorrect interval times engines at
most 936).

Implementation
~~~~~~~~~~~~~~

The derivative is built from synthesis on with the updated kit: a copy of the
cell Liberty marks the four banned cells dont_use, so neither synthesis nor
any repair uses them. The placement stages estimate wires with the platform's
layer and wire RC with the capacitance raised as the slow rules raise it
(x 1.288), and every stage from the clock tree on reads the kit update's layer
RC and extraction rules by corner. Floorplan, pins, power grid and scan
are the frozen flow's, so the outline, macro places, pins and their order and
the grid are colorado_fei's. The starting utilization is measured against
66% as for release 1.0; the drive-2 NAND and NOR cells of the updated kit add
area and the gates remove hold multiplexers.

The spare clusters of release 1.1 are placed after detailed placement and
ahead of the clock tree, with the same mix and names, on the same grid and
channels, so that the clock tree takes their flops as sinks. Cells also
gather in the strips between the core's sides and the SRAM columns where a
channel between two SRAMs opens onto the strip, out of the grid's reach and
in openings that are full. Six more clusters are therefore packed into the
blocked outer ends of those channels: spare_rx45w, spare_rx34w, spare_rx12w
and spare_rx01w at the west ends of the receive pin and back channels, and
spare_tx23e and spare_tx01e at the east ends of the send pin channels. The
derivative holds 66 clusters and 1,386 spare cells. Each spare flop
is clocked from an ungated leaf of its own clock (cfg_clk in the register
port's cluster, clk elsewhere) and held in reset, with D, the scan inputs and
RESET_B tied low, so a fix that takes it rewires only data and reset. The
floorplan and scan check of this database holds every spare flop to that and
lists it off the chains.

The clock tree builds a subtree under each of the 62 column gates of the
engines, with the same leaf size of 8 as the other gates.

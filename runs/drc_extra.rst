The kit's full DRC deck and its density rules
=============================================

The sign-off command runs the kit's main DRC rules on every layout and leaves
the extra ones out at this size (``[decks] extra_rules = false``; a release
run notes the same). The kit's own deck and its runner ran on the GDS of
the released layouts, outside the sign-off command: the rule tables, the
deck of extra rules, the density rules, and a stricter antenna deck. Both
GDS files equal those that the release runs rebuilt from a fresh clone
(runs/release_1.rst), record for record apart from the library and
structure dates that the GDS writer stamps. KLayout 0.30.8.

==========================  ==========================  ==========================
deck                        closure-1 (frozen)          eco-1 (ECO)
==========================  ==========================  ==========================
extra rules (272 rules)     0 markers, 4 h 20 min       0 markers, 4 h 21 min
rule tables (36)            8,704 offgrid markers in    the same 8,704, the other
                            the kit's SRAM cells, the   35 tables clean, 56 min
                            other 35 tables clean
density                     106 markers (the chip's     106 markers
                            fill)
antenna, stricter           0 markers, 39 min           0 markers, 40 min
==========================  ==========================  ==========================

The deck of extra rules
-----------------------

The kit's runner leaves the extra rules in a deck of their own, the one that
its ``--disable_extra_rules`` switch drops: 272 rules that no rule table
holds (more rules of Metal1 to Metal5 and the vias, NWell, pSD, nSD
block, salicide block, resistors, MIM, the seal ring, slits, latch-up and
others). It ran by itself, without the tables, on each layout, with the
settings that the runner gives it (deep mode, recommended rules on)::

    klayout -b -r sg13g2_maximal.drc -rd input=GDS -rd topcell=colorado_fei \
        -rd report=maximal.lyrdb -rd log=maximal.log -rd threads=4 -rd run_mode=deep

Both ran to the end with every one of the 272 rules reporting 0 errors
("Number of DRC errors for maximum rule set: 0"): closure-1 in 15,589 s,
eco-1 in 15,638 s, at 5.4 and 6.0 GB. They ran side by side, beside the
recorded and release sign-off runs, at the lowest priority for memory so
that a shortage would stop a deck and not the sign-off command; each used
one core most of the time.

A first run on closure-1, in the runner beside its tables, had gone 3 hours
39 minutes when it was stopped to free memory for a sign-off run, and wrote
no result. A tiled copy of the deck (flat mode, 500 um tiles), started as a
fallback while the deep runs went on, was stopped without a result once
they had ended.

The rule tables
---------------

The runner splits the main deck into its rule tables, one KLayout run
each::

    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=GDS --topcell=colorado_fei --run_dir=DIR --mp=N --run_mode=deep \
        --no_density [--disable_extra_rules]

On closure-1 (``--mp=2``), 35 tables ended with no marker: activ,
activfiller, angle, cont, contbar, copperpillar, forbidden, gatpoly,
gatpolyfiller, latchup, lbe, metal1, metaln, metalnfiller, metalslits, mim,
nbulay, npnsubstratetie, nwell, pad, passiv, psd, pwellblock, schottkydiode,
sealring, solderbump, thickgateox, topmetal1, topmetal1filler, topmetal2,
topmetal2filler, topvia1, topvia2, via1 and vian. The offgrid table ended
too, after 20 minutes (an earlier note here had it unfinished), with 8,704
markers of one rule, metal1_pin_Offgrid. Every one lies inside an SRAM
macro: four Metal1 pin-purpose shapes (layer 8/2, a label layer, not drawn
metal) in the kit's own leaf cells RM_IHPSG13_1P_BLDRV, RSC_IHPSG13_CBUFX8
and RSC_IHPSG13_WLDRVX4 have edges off the 5 nm grid (by 1 nm in
RM_IHPSG13_1P_BLDRV), repeated over
every instance of those cells in the twelve macros. The kit's SRAM GDS
holds the same four shapes. The block's own cells and wires have none.
They are listed, not fixed: they are the kit's macro layout, which the
block may not alter, and the sign-off command reads the macros as black
boxes.

On eco-1 (``--mp=8 --disable_extra_rules``), the 36 tables ended in 56
minutes with the same 8,704 metal1_pin_Offgrid markers and nothing else.

Density on the released layouts
-------------------------------

The density rules ran with the kit's runner on both released
layouts (``--density_only --density_thr=4``, 27 and 28 minutes). The
layouts have filler cells but no metal or active fill, so the rules flag
what the chip's fill must supply. Figures of closure-1, with the ECO
layout's in brackets where they differ:

==================  =======  =============  =====================================
rule                markers  minimum        measured
==================  =======  =============  =====================================
AFil.g              1        35% global     Activ 32.8% (33.1%)
AFil.g2             2        25% a window   Activ 23.6% and 23.7% in two 800 um
                                            windows at the south-west corner
M1.j                1        35% global     Metal1 31.2% (31.6%)
M2.j to M5.j        1 each   35% global     Metal2 12.6%, Metal3 15.1%, Metal4
                                            13.1%, Metal5 8.2%
TM1.c, TM2.c        1 each   25% global     TopMetal1 5.8%, TopMetal2 0%
M2Fil.h to M5Fil.h  24 each  25% a window   5.5% to 24.5% across the 800 um
                                            windows
==================  =======  =============  =====================================

Both layouts give the same 106 markers. An earlier run on the route-3
layout gave 101 (no AFil markers, 94 window markers), since its cells and
wires lay differently. The integration notes ask the chip's fill to cover
the block on every layer that these rules name, Activ included.

Antenna rules with protection counted layer by layer
----------------------------------------------------

The kit's antenna deck credits a net with the protection of any diffusion
on it, even where only a higher metal joins that diffusion to the gate, so
a net whose lower-metal part is charged while still cut off from its driver
passes. The twelve SRAM macros' pins and the gates that their outputs drive
are where that could matter in this block. A stricter copy of the kit's
antenna deck ran on both layouts, made in a scratch folder by editing three
lines of it (not committed): no net counts as protected as a whole, and at
each layer the ratio of a net is cleared only where a diode of more than
0.16 um2 already joins the net's part up to that layer. KLayout 0.30.8,
deep mode, one core::

    klayout -b -r strict.drc -rd input=GDS -rd topcell=colorado_fei -rd report=antenna.lyrdb

=====================================  ==========  =========  ============
layout                                 time        memory     markers
=====================================  ==========  =========  ============
closure-1 (frozen database)            39 min      4.7 GB     0 (31 rules)
eco-1 (ECO database)                   40 min      5.1 GB     0 (31 rules)
=====================================  ==========  =========  ============

The SRAM macros' LEF views give
antenna gate and diffusion areas for every pin, so the flow's own antenna
repair already saw those nets. The deck itself was not tried on a spoiled
layout here.

Release 1.1 layouts
-------------------

The same decks ran on the two layouts that release 1.1 changes, the
kit-update layout with its spares (colorado_fei_eco) and the metal-only
layout (colorado_fei_metal), as the release 1.1 run built them from a fresh
clone of commit 3a99cf1 (runs/release_1_1.rst). KLayout 0.30.8; the rule
tables ran with ``--mp=5 --disable_extra_rules``, density with
``--density_only --density_thr=4 --mp=2``, the two layouts side by side.

==========================  ==========================  ==========================
deck                        ECO with spares             metal-only change
==========================  ==========================  ==========================
rule tables (36)            8,704 metal1_pin_Offgrid    the same, 38 min (9.3 GB)
                            markers, as on release
                            1.0; nothing else, 38 min
                            (9.2 GB)
density                     106 markers, the same 13    the same 106, 14 min
                            rules and counts as on
                            release 1.0, 13 min
antenna, stricter           0 markers (31 rules),       0 markers (31 rules),
                            28 min, 5.8 GB              28 min, 5.9 GB
extra rules (272 rules)     0 markers, 2 h 27 min       0 markers, 2 h 26 min
                            (6.7 GB)                    (6.8 GB)
==========================  ==========================  ==========================

The spares and the metal change add no marker of any kind to the rule
tables, density, the stricter antenna deck or the extra rules. The deck of
extra rules ran by itself on each layout with the settings of the release
1.0 runs above (deep mode, 4 threads, lowest priority), both side by side
with the tables and later runs, and each ended with every one of the 272
rules reporting 0 errors ("Number of DRC errors for maximum rule set: 0").

Low-power derivative
--------------------

On the derivative's layout (lp-1, runs/lp_1.rst), with its six ECO diodes on
in_desc port nets, two decks ran beside the release run at the lowest
priority. The stricter antenna deck gave 0 markers of 31 rules (24 minutes,
5.6 GB, one core). The rule tables (``--mp=3 --disable_extra_rules``, 49
minutes) gave the same 8,704 metal1_pin_Offgrid markers inside the kit's
SRAM cells as every earlier layout, and nothing else. The deck of extra
rules and density were not run on it.

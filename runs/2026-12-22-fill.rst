Metal fill and density
======================

Release 1.0 drew no fill, and the kit's density rules failed at both levels.
This record covers the fill stage that closes them, the change it brings to
timing, and what the fill had to give way to. The layouts are those that
``make`` builds from commit ``aed3b97``, on the RTL of commit ``b7fcce2``.

Density before the fill
-----------------------

``make density-before`` streams each level's ECO stage without fill and runs
the kit's density deck on it through ``scripts/density_report.py``, which
raises every global minimum of the deck to 100% and lowers every global
maximum to 0%, so that the deck prints each layer's figure, and keeps the
window rules at the kit's values. Seven layers of the
partition and eight of the top level fail:

=========  ======  ============  ============  =========================
layer      limits  partition %   top level %   top level's 800 um windows
=========  ======  ============  ============  =========================
Activ      35-55   35.32         33.50 FAIL    all within 25 to 65%
GatPoly    15-     20.39         19.22         no window rule
Metal1     35-60   31.54 FAIL    29.86 FAIL    all within 25 to 75%
Metal2     35-60   16.91 FAIL    16.55 FAIL    35 under 25%, 10.7 to 21.8
Metal3     35-60   21.95 FAIL    21.10 FAIL    25 under 25%, 13.9 to 25.0
Metal4     35-60   18.65 FAIL    18.23 FAIL    35 under 25%, 11.4 to 24.6
Metal5     35-60   13.32 FAIL    12.53 FAIL    35 under 25%, 7.8 to 17.2
TopMetal1  25-70   15.88 FAIL    15.72 FAIL    no window rule
TopMetal2  25-70   0.00 FAIL     18.56 FAIL    no window rule
=========  ======  ============  ============  =========================

The partition's Metal2 to Metal5 routing covers 13% to 22% of its area, and
its TopMetal2 nothing, since that layer belongs to the top level. The top
level also falls short on Activ, because its channels, margins and FIFO halos
hold no rows.

The fill
--------

Two kinds of fill were tried on the partition first. OpenROAD's
``density_fill``, with the kit's fill pattern and spacings, reached 34.9% on
Metal2 at the smallest spacings the kit allows, under the 35% minimum, and its
shapes float, so the extraction does not see them (the SPEF of a filled
partition matched the unfilled one byte for byte). The router's own tied fill
(``fill_tied_layer`` in ``tools/hooks.tcl``) draws pieces of VDD and VSS tied
by vias to the supply metal next to them. It reached 36.6% on Metal2 and
44% on Metal1 of the area outside the banks, and the extraction counts it. Its first run left 63,819
router markers, single vias into pieces up to 10 um wide where the
technology asks for two cuts above 1.4 um, so pieces are now at most
1.2 um wide. A pass over each layer again, once the fill above and below is
in place, adds 2 to 4 points of the free area on Metal2 to Metal4 at the top
level. Pieces up to 50 um long with a tie every 20 um gave the same density
as 20 um pieces tied every 2 um, with about half the shapes.

The fill stage (``flow/LEVEL/fill.tcl``) runs after the ECO and ties fill on
Metal1 to Metal5 at both levels and on the top level's TopMetal2 outside the
partitions. TopMetal1 gets floating fill in the kit's 5 x 10 um pattern,
because the top level's tied TopMetal1 left 482 markers where a single
TopVia1 met a Metal5 strap 2 um wide. The partition's TopMetal2 gets floating
fill too, in the room between the rows of the top level's straps, which the
top level's TopMetal2 pitch was widened to leave (from 54.495 to 108.99 um).
The GDS merge adds the kit's 3.4 um Activ squares wherever they stay 1.1 um
from every cell: 1,213 in the partition and 9,888 in the top level.

Density after the fill
----------------------

``make density``, the kit's deck on the final GDS of each level:

=========  ======  ============  ============  ==========================
layer      limits  partition %   top level %   top level's 800 um windows
=========  ======  ============  ============  ==========================
Activ      35-55   36.32         36.07         all within 25 to 65%
GatPoly    15-     20.39         19.22         no window rule
Metal1     35-60   42.89         40.77         all within 25 to 75%
Metal2     35-60   37.36         36.05         all within 25 to 75%
Metal3     35-60   38.62         37.17         all within 25 to 75%
Metal4     35-60   46.90         44.73         all within 25 to 75%
Metal5     35-60   50.00         48.50         all within 25 to 75%
TopMetal1  25-70   37.79         37.23         no window rule
TopMetal2  25-70   28.97         45.59         no window rule
=========  ======  ============  ============  ==========================

The partition is smaller than an 800 um window in height, and the deck
judges only windows that lie inside the die, so its window rules have nothing
to judge. The top level's windows are judged at the kit's limits and none
breaks them. ``signoff run`` with ``[decks] density`` passes at both levels
(``runs/2026-12-22-release-1.1.rst``).

Timing with the fill
--------------------

The extraction counts the tied fill as grounded metal, at every corner, with
the same capacitance scale as the wires (1.12 slow, 0.88 fast), so sign-off's
slack includes it. The floating fill (TopMetal1 at both levels and the
partition's TopMetal2) is not seen. ``make fill-timing`` therefore times each
level three ways on the 100 worst endpoints of the unfilled ECO stage: as
sign-off reads the filled level, and on a copy in which every floating fill
shape is drawn as VSS, the most that it can add.

==========  =====  ==========================  ==========================  =========================
level       check  worst before the fill       as sign-off reads the fill  floating fill grounded
                                               (mean, largest change)      (mean, largest change)
==========  =====  ==========================  ==========================  =========================
partition   setup  +0.468 ns                   +0.325 ns (-0.017, -0.060)  +0.306 ns (-0.019, -0.083)
partition   hold   +0.102 ns                   +0.119 ns (+0.002, -0.010)  +0.122 ns (+0.002, -0.010)
top level   setup  +0.350 ns                   +0.179 ns (-0.059, -0.430)  +0.151 ns (-0.065, -0.463)
top level   hold   +0.107 ns                   +0.102 ns (+0.002, -0.015)  +0.099 ns (+0.001, -0.018)
==========  =====  ==========================  ==========================  =========================

The worst slack of each case is over all endpoints. The changes are over the
100 worst endpoints of each group before the fill, except that 33 and 35 of
the partition's hold endpoints gained enough slack to leave the listing and
are not counted. The top level's figures before the fill include the ECO's
larger setup margin.

The largest loss at the top level is a scan input of partition B, whose wire
runs the height of the band, and the map logic of the north strip, which
loses 0.15 ns on its parser and FIFO pointer paths. The first filled top
level missed setup there by 0.031 ns. The ECO now repairs setup with 0.15 ns
more in hand (``fill_setup_margin``), which covers what the fill takes, and
the top level keeps +0.151 ns with the floating fill grounded.
Hold loses at most 0.018 ns on any of those endpoints, and the worst hold slack stays at +0.099 ns or more. The grounded copy is
the margin that stands for the floating fill: at most 0.033 ns of setup.

Unchecked
---------

The floating fill's coupling between signal wires is not extracted; the
grounded copy bounds its effect on total capacitance, not on coupling. No
GatPoly fill is drawn, since both levels hold over 19% against the 15%
minimum.

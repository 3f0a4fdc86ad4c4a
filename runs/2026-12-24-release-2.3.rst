Release 2.3: the partition's fill kept off its long clock nets
===============================================================

Release 2.2 left one release goal open: the partition's fill made its latest
register clock arrival 37 ps later at the slow corner, against 30 ps. Three
attempts had kept the tree's wires to Metal4 and Metal5, and the fill
farther from the tree on Metal2 and Metal3 (``runs/2026-12-24-release-2.2.rst``).
Release 2.3 finds where the delay arises and keeps the fill off the layers
next to the tree's long nets. RTL, constraints and the rest of the flow are
release 2.2's; both levels are laid out again by ``make``, since the
partition's views change with its fill.

Where the fill delay arises
---------------------------

Arrivals at every net of the partition's tree, before the fill (``6_eco``)
and after it (``7_fill``), slow corner, on the layouts of release 2.2, along
the path to the latest register:

===========================  ==============  ======  ======  =====================
net                          wire (um)       cell    wire    after the fill, total
===========================  ==============  ======  ======  =====================
clock pin to first buffer    306 M5, 65 M4   -       +5.0    +5.0 ps
first level                  1,048 M5        +4.9    +1.6    +11.5 ps
second level                 1,080 M5        +4.0    +2.1    +17.6 ps
third level                  1,233 M5        +3.6    +2.3    +23.5 ps
leaf driver                  368 M5, 456 M4  +8.1    +2.4    +33.9 ps
clock gate                   10 M2, 7 M3     +2.1    +0.0    +36.0 ps
gated leaf                   153 M5, 50 M4   +0.8    +0.1    +36.9 ps
===========================  ==============  ======  ======  =====================

Two thirds of the delay is taken by the first levels, whose nets run over
1,000 um each on Metal5, 2 um clear of fill on their own layer. Their load is
the tied fill on Metal4 below them and on TopMetal1 above, which the keep-out
on each wire's own layer leaves in place. The tree's nets hold 45,000 um of
Metal5 and 37,000 um of Metal4 wire, and 60 nets have 300 um or more.

Trials
------

``make fill-trunk-space`` draws the fill on copies of the partition's ECO
layout, with the release's distances and, in each case, the tree's nets of a
given length or more kept a given distance from the fill on their own layer
and on the layers within a given reach; the clock arrivals come from the
extracted copy, the density from its GDS (``scripts/layer_density.py``).
Unfilled latest arrival 1.435 ns, slow corner:

=============  =======  =====  ==========  ==========  ========  ========
nets of        spacing  reach  tree load   latest +ps  Metal2    Metal3
=============  =======  =====  ==========  ==========  ========  ========
(release 2.2)  -        -      +12.8%      37          38.50%    39.29%
200 um         2 um     0      +12.3%      36          37.62%    38.78%
100 um         2 um     1      +5.3%       7           34.89%    35.73%
200 um         1 um     1      +9.6%       11          38.12%    38.23%
200 um         2 um     1      +8.9%       8           37.50%    37.49%
200 um         4 um     1      +7.3%       4           36.50%    36.20%
300 um         1 um     1      +11.0%      13          38.38%    38.73%
300 um         2 um     1      +10.5%      9           38.17%    38.35%
500 um         2 um     1      +11.8%      15          38.42%    38.92%
=============  =======  =====  ==========  ==========  ========  ========

The reach decides it: 2 um on the long nets' own layer alone changes nothing.
The release takes nets of 300 um or more at 2 um and a reach of one layer,
which leaves the partition's Metal2 and Metal3 well above the 36.8% and
36.1% that the top level needs of it (``doc/plan.rst``, "Metal fill"). At
the fast corner the same fill adds 2 ps, against 13.

The fill stage checks the new keep-out as it checks the others, and
``make fill-clock-test`` now also draws the fill with every keep-out on the
wire's own layer only, which that check stops (13,101 shapes too close,
most of them on Metal4 and Metal5).

Top level
---------

The partition's views change with its fill (its clock latency falls by
28 ps at the slow corner), so ``make`` lays the top level out again with
release 2.2's flow. The top level's hold cells take 2,656 um2 of 265,062 um2
of cells, 1.002%, which ``make goals`` states as 1.00% against the goal of
1.0%: the figure is an upper bound, since 74 of the 228 cells are delay
cells counted in full where another buffer, mostly a port's, stood before
the repair. Nearly all of them sit on the top level's input ports and on
the map FIFO memories' data inputs.

Sign-off
--------

Whole runs (``--record``) on the layouts of ``2453c4d``: ``dmr_plane``
SIGNOFF PASS, 30 passed (power 31.81 mW, setup +0.383, hold +0.139 ns, IR
drop 0.051%, mutants 30/30 and 17/20, clock fill delay 9 ps); ``dmr_top``
SIGNOFF PASS, 32 passed (power 155.37 mW, setup +0.064, hold +0.015 ns, IR
drop 0.196%, mutants 30/30 and 18/20, hold cells 1.00%, tap spread 10, 6 and
7 ps). Release runs (``--release``): ``dmr_plane`` SIGNOFF PASS, 31 passed;
``dmr_top`` SIGNOFF PASS, 33 passed. Sign-off's bench took 32.5 s of RTL
simulation for its twelve runs (``rtl_simulation_s``), against the 40 s
allowed; ``make bench`` took 50.7 s alone on this machine.

The verdicts, and a few lines of the top level's release run::

    SIGNOFF PASS dmr_plane: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dmr_top: 32 passed; not applicable: frozen, record
    SIGNOFF PASS dmr_plane: 31 passed; not applicable: frozen, levels, faults
    PASS  slack        45 of 45 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS dmr_top: 33 passed; not applicable: frozen

Own checks on the same layouts, all passed: ``make scripts`` (four-state;
scan shift, chains of 1,413 in the partitions and 993, 994, 629 and 149 in
the top level; flat timing +0.062 / +0.008 ns, insertion 1.924 to 2.152 ns,
skew 0.228 ns; hold share 1.39% and 1.00%; tap report; memory paths +0.503
ns worst; the strict and the kit's antenna decks, 0 violations on the top
level's GDS in 1,680 s and 1,623 s), ``make density`` (lowest metal Metal2,
38.17% and 36.59%), ``make equivalence`` (both levels proved),
``make handoff-check`` (24 of 24), ``make floorplan-check``,
``make fill-clock-test`` and ``scripts/check_slack.py``. CI's script on a
clean clone of ``f806be0`` passed its 20 steps in 21 minutes, and the filled
DEFs that it built for both levels equal the signed-off ones byte for byte.
``signoff/pending`` is empty.

The late record across a frame start
------------------------------------

Release 2.2's lane list mends it, unchanged here, and the phases that
``eco/frame_late_tb.patch`` adds to ``overrun`` and ``four`` test it: the
map stops after a 10-line frame's line 4 record and restarts at full rate
120 cycles after the next frame's first beat. With every patch of
``eco/series`` but ``eco/frame_late_rtl.patch`` applied, both runs fail on
lines corrected from the previous frame's records, and then on the
watchdog::

    overrun  BENCH ERROR ... pix_out_data frame 13 line 1 beat 0 pixel 0 plane 0 (lane 0) is 1668, expected corrected 1577
    four     BENCH ERROR ... pix_out_data frame 9 line 4 beat 0 pixel 0 plane 0 (lane 0) is 1112, expected corrected 1152

With the whole series both pass (``make bench``, ``make bench-four``).

Release 2.2's open runs
-----------------------

On the layouts of release 2.2 (``f6a8144``), the top level's release run
ended in SIGNOFF FAIL with 32 passed and levels failed (the partition's open
goal); the strict and the kit's antenna decks found 0 violations on its GDS
(1,109 s and 1,177 s); CI's script passed on landing (1,331 s).

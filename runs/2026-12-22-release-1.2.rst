Release 1.2: clock-aware fill and recovery
==========================================

Release 1.1 filled both levels, and the fill cost the clock. This record
gives the causes, the fixes, the measurements behind them, the figures of
both levels before and after, and the sign-off runs. "Release 1.1" figures
come from the layouts of commit ``7a1a5c5``, built again from a clean
checkout of that commit and measured with this release's scripts, unless a
run record of release 1.1 is named; "release 1.2" figures come from the
layouts of commit ``8bd0839``.

Causes
------

* Inside each partition the tied fill lay at the kit's 0.42 um spacing
  beside the partition's own clock wires, since the partition's fill stage
  kept no distance from its clock tree (the top level kept 4 um from its
  H-tree). The fill added 21.9% to the capacitance of the partition's 865
  clock nets at the slow corner (15,388.6 fF unfilled, 18,753.6 fF filled)
  and moved the latest register clock arrival from 1.368 ns to 1.461 ns
  (+93 ps).
* The band branch of the H-tree was sized at the clock tree step, on wires
  priced from a global route. Routed and extracted, the band's tap arrived
  25 ps before the partitions' taps at the slow corner.
* The top level's ECO repaired setup with 0.15 ns more in hand at every
  endpoint (``fill_setup_margin``), since the fill took up to 0.43 ns from a
  few paths through long nets.

Three further causes turned up on the way:

* The tied fill on Metal5 lays narrow pieces (0.62 um wide) along some wires
  without keeping to the keep-outs; 1,780 such pieces lay closer than 2 um
  to the partition's clock wires in the first clock-aware trial, some at
  0.23 um.
* The top level's fill kept 4 um from the H-tree on every layer, but
  TopMetal1 and TopMetal2 are four to six times as thick as Metal5: the fill
  made the partitions' taps 18 ps later and the band's 13 ps, so the taps
  spread by 19 ps after the ECO had matched them within 2 ps.
* A new size of the band branch's first buffer moves its input pin on the
  trunk's root net, which the ECO then routes again; that moved the
  partitions' taps by 14 ps.

Fixes
-----

* Each level keeps its fill from its own core clock tree: the partition's
  whole tree, found from the clock pin through buffers, inverters and clock
  gates to the register and memory clock pins, and the top level's tree
  below the band's tap. The distance is by layer, around each wire, via and
  clock cell on its own layer: none beyond the kit's spacing on Metal2,
  0.5 um on Metal3 and 2 um on Metal1, Metal4 and Metal5
  (``fill_tree_space`` in ``flow/common/settings.tcl``). The derivation is
  below.
* After each tied layer the fill stage takes out every piece that comes
  closer than the distance to a guarded net, before the next layer ties to
  it, and at the end checks that no tied or floating fill shape lies closer
  (``check_fill_clear``). ``make fill-clock-test`` sees the check fail on a
  fill drawn without the keep-outs (``tests/cases/fill_clock_close.tcl`` and
  ``fill_guard_close.tcl``).
* The H-tree keeps 12 um from the fill on TopMetal1 and TopMetal2, as wide
  as the leaves' corridor over the partitions.
* The top level's ECO sizes the band branch's second and tap buffers again
  on the routed parasitics and the partitions' final views
  (``flow/dmr_top/band_match.tcl``): every combination of sizes is timed at
  both corners on the routed wires, read again after each swap, and the one
  nearest the partitions' mean at the worse corner is kept. The first
  buffer keeps its size.
* The blanket margin is gone: the ECO repairs setup with the common 0.1 ns,
  and lists every signal net of 300 um or more on the worst path to each
  endpoint with less than 0.6 ns of setup slack (``6_eco_guard.txt``); the
  fill keeps the clock tree's distances from those nets. The partition's
  list holds 3 nets, the top level's 14.

What the blanket margin cost
----------------------------

On the routed top level of release 1.1, the ECO with the 0.15 ns margin
resized one cell in setup repair and added none; the same ECO without it
found setup within its margin and repaired nothing (the band rematch and
the other repairs were the same in both). The margin's cost in that layout
was one resized cell, of no measurable area or leakage, and the ECO of
release 1.1 added its 246 hold buffers for other reasons (the partitions'
later clock, below). The partition's ECO found setup within the margin in
both releases and repaired nothing.

Coupling of the fill to the partition's clock tree
--------------------------------------------------

``make fill-clock-space`` runs the partition's fill stage on copies of the
ECO's layout with one distance from the clock tree on every layer, and with
the release's distances by layer ('release'); each copy is extracted as
sign-off extracts, and ``flow/common/clock_report.tcl`` reads the register
clock arrivals at both corners and ``scripts/clock_load.py`` the tree's
capacitance. ``make fill-clock-density`` streams each copy and measures the
global density of Metal1 to Metal5 (``scripts/layer_density.py``, which
merges drawing and fill over the outline as the kit's global rules do).
A distance of 0 draws the fill with no keep-out; the router's own
avoidance still gets the clock nets at zero distance there, which release
1.1 did not give it, so that row lies between release 1.1 and the others.

.. code-block:: text

   space um  reach  tree load fF  added fF  added %  slow earliest  slow latest  latest +ps  fast earliest  fast latest  latest +ps
   unfilled      -       15388.6       0.0      0.0          1.199        1.368           0          0.497        0.573           0
          0      0       17479.7    2091.1     13.6          1.298        1.435          67          0.533        0.602          29
        0.5      0       16511.0    1122.4      7.3          1.249        1.394          26          0.514        0.587          14
          1      0       16085.7     697.1      4.5          1.228        1.380          12          0.507        0.580           7
          2      0       15731.9     343.3      2.2          1.212        1.372           4          0.501        0.576           3
    release      0       17423.8    2035.2     13.2          1.253        1.394          26          0.515        0.586          13
   global density of the partition (scripts/layer_density.py):
     space 0 um, reach 0: Metal1 42.64%, Metal2 37.00%, Metal3 37.88%, Metal4 44.67%, Metal5 50.00%
     space 0.5 um, reach 0: Metal1 42.44%, Metal2 35.78%, Metal3 37.13%, Metal4 43.36%, Metal5 50.00%
     space 1 um, reach 0: Metal1 42.16%, Metal2 34.36%, Metal3 36.19%, Metal4 41.61%, Metal5 49.99%
     space 2 um, reach 0: Metal1 41.38%, Metal2 31.25%, Metal3 34.20%, Metal4 38.46%, Metal5 49.97%
     space release um, reach 0: Metal1 42.32%, Metal2 37.35%, Metal3 38.11%, Metal4 43.65%, Metal5 49.97%

An earlier run of the same target with a reach of one level either side as
well (``FILL_CLOCK_REACHES="0 1"``) gave 295 fF added at 2 um against
343 fF on the wire's own layer: the layers above and below add about a
tenth, so the keep-out stays on the wire's own layer. With 2 um on every layer the kit's
density deck put the partition at 31.24% Metal2 and 34.20% Metal3, both
under the 35% minimum.

The top level's density is 85% the partitions' (four outlines of
2,216.16 x 634.02 um in a 2,345.28 x 2,819.88 um die), and in release 1.1
the rest of it held 28.6% Metal2 and 28.9% Metal3 (derived from the density
of both levels in ``runs/2026-12-22-fill.rst``). For the top level to keep
the kit's 35%, the partition must keep Metal2 above about 36.8% and Metal3
above about 36.1%. Each layer therefore gets the largest measured distance,
up to 2 um, that its density allows: none on Metal2, 0.5 um on Metal3
(37.13% with 0.5 um on every layer) and 2 um on the others. The release's
distances leave the partition at 37.35% Metal2 and 38.11% Metal3, and add
13.2% to the tree's capacitance and 26 ps to the latest register clock
arrival, against 21.9% and 93 ps in release 1.1. Most of the added
capacitance is on Metal2 and Metal3, where the density rules bind; the
arrival follows the trunk on Metal4 and Metal5, where 2 um holds.

Trials that did not serve, with 2 um on every layer: shorter (20 um) or
narrower (0.8 um) tied pieces on Metal2 and Metal3 lowered their density,
and a third tied pass on them raised Metal2 by 0.2 points and Metal3 by
0.9. Without keep-outs round vias the release's distances added 42 fF more
(17,465.7 fF) for the same arrival. These were scratch runs of the fill
stage, measured with the same scripts, and no target reproduces them.

Partition clock arrivals
------------------------

Earliest and latest register clock arrival over the partition's 5,521
register clock pins, from the partition's clock pin, with sign-off's
parasitics (``make clock-report``, one corner a run):

=========================  ============  ============  ============  ============
layout                     slow early    slow late     fast early    fast late
=========================  ============  ============  ============  ============
before fill (ECO)          1.199 ns      1.368 ns      0.497 ns      0.573 ns
fill of release 1.1        1.322 ns      1.461 ns      0.542 ns      0.611 ns
fill of release 1.2        1.253 ns      1.394 ns      0.515 ns      0.586 ns
=========================  ============  ============  ============  ============

The four memory clock pins: 1.043 to 1.093 ns unfilled, 1.151 to 1.197 ns
with release 1.1's fill and 1.083 to 1.130 ns with release 1.2's, slow.

Release 1.1's record gave 1.243 ns unfilled and 1.364 ns filled as the
latest register clock arrival; those were the launch clock latency of the
worst setup path in the routed timing report, not the latest arrival over
all registers. Measured the same way as above, the unfilled layout's latest
arrival is 1.368 ns, and the goal of release 1.2 (within 30 ps of the
unfilled layout) is held against that figure: 26 ps.

Hold cells at the top level
---------------------------

The goal of 1.0% of the cell area is not met. The hold cells of release 1.2
stand at 549 (1.72%), against 576 (1.75%) in release 1.1. The ECO of release
1.2 adds none (246 in release 1.1), since the partitions' clock now arrives
close to where the top level's tree was balanced; the rest come from the
routed repair before the ECO, with 0.1 ns in hand. Following each hold cell
to the pin it pads:

=================================================  =======
end                                                cells
=================================================  =======
partition inputs (port registers inside)           248
pixel output ports, directly or through the        164
output buffers
FIFO memory inputs                                 113
map and ring registers, others                     24
=================================================  =======

Three trials, each a full top-level run from the clock tree to the filled
layout on the same placement, measured with ``make hold-share``'s script:

========================================================  ========  ==========
trial                                                     cells     share
========================================================  ========  ==========
release 1.2 (two ``sg13g2_buf_16`` band delay buffers)    549       1.72%
one band delay buffer                                     811       2.56%
three band delay buffers                                  561       1.86%
four band delay buffers                                   691       2.40%
``sg13g2_buf_1`` and ``_2`` barred from the routed        423       2.20%
repairs, so that hold pads with larger cells
========================================================  ========  ==========

The band delay moves the boundary registers' clock against the partitions'
port registers, and two buffers remain the best. Barring the smallest
buffers cut the count but not the area. The next step would move the clock
of the pixel output registers and the boundary registers alone, or give the
routed repair a smaller margin at the ports than at the memories, which
need the 0.1 ns; neither was tried. The item stands in ``tb/pending``
(``goals:hold_buffer_share_pct``). The specification's own limit, 2%, is
met.

Before and after
----------------

=============================================  =======================  =======================
figure                                         release 1.1              release 1.2
=============================================  =======================  =======================
**partition**
latest register clock arrival, slow            1.461 ns (+93 ps)        1.394 ns (+26 ps)
clock tree capacitance, slow                   18,753.6 fF (+21.9%)     17,423.8 fF (+13.2%)
hold cells, share of cell area                 265, 0.43%               265, 0.43%
cells added by setup repair in the ECO         none                     none
clock tree cells                               864, 16,436.6 um2        864, 16,436.6 um2
clock tree's share of power                    23.05%                   22.77%
power, workload, sign-off corner               38.07 mW                 37.92 mW
setup / hold slack, sign-off                   +0.325 / +0.120 ns       +0.352 / +0.118 ns
setup / hold, floating fill grounded           +0.306 / +0.120 ns       +0.329 / +0.120 ns
**top level**
tap spread, slow / typ / fast                  25 / 21 / 14 ps          3 / 1 / 3 ps
insertion delay, both levels, slow             1.965 to 2.289 ns        1.900 to 2.184 ns
skew across the core domain                    0.324 ns                 0.284 ns
hold cells, share of cell area                 576, 1.75%               549, 1.72%
hold cells added by the ECO                    246                      0
cells added / resized by setup repair (ECO)    0 / 1                    0 / 1
band branch resized by the ECO                 -                        second buffer, 1 cell
clock tree cells, ``core_clk``                 317, 5,078.5 um2             321, 5,205.5 um2
clock tree's share of power                    3.61% (6.54 mW)             3.58% (6.46 mW)
power, workload, sign-off corner               181.13 mW                180.40 mW
setup / hold slack, sign-off                   +0.180 / +0.112 ns       +0.080 / +0.109 ns
setup / hold, floating fill grounded           +0.151 / +0.100 ns       +0.070 / +0.104 ns
=============================================  =======================  =======================

The partition's clock tree is the same in both releases, since the fill
comes after it; its power share falls with the clock nets' capacitance.
Release 1.1's partition figures of power and sign-off slack are from its
whole run (``runs/2026-12-22-release-1.1.rst``); its clock power share is
from a ``signoff run --only power`` on its layout, and its arrivals and
capacitance from the scripts above on its layout.

Sign-off runs
-------------

Every run below read the same layouts: ``make`` on the release commit
``8bd0839`` rebuilt both levels and wrote ``7_fill.def``, ``7_fill.v``, the
GDS and the partition's views byte for byte as the runs read them. The runs
went side by side with ``-j 6`` or ``-j 7``.

==========================================  ==============  ===========  ======
run                                         verdict         checks       time
==========================================  ==============  ===========  ======
partition, whole (``--record``)             SIGNOFF PASS    30 passed    40 min
partition, release, beside the record run   SIGNOFF FAIL    record       45 min
partition, release                          SIGNOFF PASS    31 passed    20 min
top level, whole, first                     SIGNOFF FAIL    31 passed    33 min
top level, whole (``--record``)             SIGNOFF OPEN    31 passed    39 min
top level, release                          SIGNOFF FAIL    32 passed    38 min
==========================================  ==============  ===========  ======

The first partition release run started before the record run had written
the new goal figures to ``runs/signoff.csv``, and failed its record check on
them; run again after it, it passed. The first top-level run listed the
hold share under the key ``goals:hold_buffer_share_pct``, which the command
did not take as an open item (its key is ``NAME:CHECK:ITEM``); with
``dmr_top:goals:hold_buffer_share_pct`` the whole run ends open on it alone,
and the release run, which allows nothing open, fails on it alone:

.. code-block:: text

   signoff run signoff/dmr_plane.toml --record -j 6
   SIGNOFF PASS dmr_plane: 30 passed; not applicable: frozen, levels, faults, record
   signoff run signoff/dmr_plane.toml --release -j 6 --out build/signoff_release/dmr_plane
   SIGNOFF PASS dmr_plane: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/dmr_top.toml --record -j 6
   FAIL  goals        9 of 10 items passed, 0 s
           fail hold_buffer_share_pct: 1.72 (at most 1)
   SIGNOFF OPEN dmr_top (not signed off): 31 passed; open: goals; not applicable: frozen, record
   signoff run signoff/dmr_top.toml --release -j 6 --out build/signoff_release/dmr_top
   SIGNOFF FAIL dmr_top (not signed off): 32 passed; failed: goals; not applicable: frozen

The main figures:

=====================================  ===============  ================
figure                                 partition        top level
=====================================  ===============  ================
setup slack, func, slow                +0.352 ns        +0.080 ns
hold slack, func, fast                 +0.118 ns        +0.109 ns
setup or recovery slack, shift, slow   +4.810 ns        +1.208 ns
static drop, VDD / VSS                 0.066% / 0.045%  0.181% / 0.168%
power, workload                        37.92 mW         180.40 mW
clock power, share of the total        22.77%           3.58% (6.46 mW)
mutants caught, all / control          29/30, 18/20     29/30, 20/20
lines and branches covered             99.6% / 99.6%    99.8% / 99.6%
goals of release 1.2                   all met          hold share open
=====================================  ===============  ================

The top level's total counts each partition at 37.92 mW, so its clock share
is of the whole block; the top level's own clock tree takes 23.0% of the
28.09 mW that the top level draws itself (23.2% of 28.22 mW in release 1.1).

Clean checkout
--------------

``make signoff`` ran on a clean clone of commit ``8bd0839`` with an empty
home folder and its own build folder, in 119 minutes beside other runs. It
rebuilt both levels from the RTL, whose filled DEFs, netlists and partition
views matched the main build byte for byte (the two GDS differ only in the
time stamps of their library and structure records), passed the project's
own checks (four-state, scan shift, flat timing, hold share, tap arrivals,
memory paths and the strict antenna deck), wrote the goals, and ended the
sign-off runs as the main runs did. The clone has no lock to compare with,
so the lock check was not applicable there:

.. code-block:: text

   SIGNOFF PASS dmr_plane: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF OPEN dmr_top (not signed off): 31 passed; open: goals; not applicable: lock, frozen

=====================  ==============================  ==============================
figure                 README (whole runs)             clean checkout
=====================  ==============================  ==============================
setup slack            partition +0.352, top +0.080    partition +0.352, top +0.080
hold slack             partition +0.118, top +0.109    partition +0.118, top +0.109
power                  37.92 mW, 180.40 mW             37.92 mW, 180.40 mW
die area               6,622,273 um2                   6,622,273 um2
=====================  ==============================  ==============================

CI's script (``.ci/run``) ran on a clean clone of commit ``df1a634`` with no
home folder set: 17 of 17 steps passed in 16 minutes.


Release 1.4: the top level's hold repair aimed at its margin
=============================================================

Release 1.4 is release 1.3 with the top level's hold repair moved to the
ECO and aimed at its margin alone. Its RTL (frozen at commit ``b7fcce2``),
testbench (the locked one), floorplan, placement, H-tree, clock tree and
fill are those of release 1.3, and the partition is byte for byte the same:
``make`` on the new flow wrote the partition's ``7_fill.def``,
``7_fill.v``, GDS, LEF and the three Liberty views with the checksums that
release 1.2 was signed off with. Only the top level's routing step and ECO
changed, and with them the hold cells and what follows from them.

The repair padded past its margin
---------------------------------

Release 1.3 repaired the top level's hold to 0.02 ns in the routing step,
on the router's own extraction, and again in the ECO on sign-off's
parasitics where anything was left under the margin. The routing step's
log of release 1.3 reads:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 0.516, total 0.000, hold slack -0.014, ...
   [INFO RSZ-0046] Found 93 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -0.014 |  -0.228 | u_pixel_in.data\[78\]$_DFF_PP0_/D
   final |      40 |     208 |            0 |    +0.0% |   0.023 |   0.000 | u_pixel_in.data\[96\]$_DFF_PP0_/D
   [INFO RSZ-0032] Inserted 208 hold buffers.

No end missed the margin by more than 0.034 ns, which one ``sg13g2_buf_1``
(about 0.04 ns at the fast corner) covers, yet the repair put 208 hold
buffers and 40 resized cells on 93 ends. On release 1.3's filled layout, 33
pixel input registers carried two hold buffers and 108 one, and a pixel
input with two ended at +0.119 ns, six times the margin. The router's hold
repair aims past the margin and keeps slack in hand at ends that meet it
unless told otherwise; its ``repair_timing`` takes ``-hold_missed_only``
and ``-hold_beyond 0`` for that (``tools/hooks.tcl``,
``repair_hold_to_margin``).

Aimed at the margin in the routing step alone (trial ``t1`` below), the
repair there put 91 buffers on the same 93 ends and left them at +0.020 ns
by its own extraction. On sign-off's parasitics, with the constraints read
again after them, 40 of those ends (38 pixel inputs, a scan input and a
ring input) read +0.002 to +0.019 ns, and the ECO, with the repair's own defaults,
put 151 hold buffers on those 40. The router's extraction reads hold up to
0.018 ns better than sign-off's here, and release 1.3's overshoot hid that.

The fix
-------

The top level now repairs hold in its ECO alone, on the SPEF files that
OpenROAD extracts as sign-off does and with the constraints read again after
them, and aims each end that misses at the margin and no further
(``hold_in_eco`` in ``flow/dmr_top/setup.tcl``, ``flow/common/route.tcl``,
``flow/common/eco.tcl``). The routing step repairs setup alone. The clock
tree step still pads the memories' data inputs, as in release 1.3. The
margin is 0.025 ns: the ECO's cells lose about 5 ps once they are routed
and the fill is in (trial ``u2``: aimed at 0.025, +0.020 ns on the filled
layout), and flat timing across both levels counts the pixel inputs'
budget from the mean arrival of all core registers, about 0.018 ns under
the top level's own reference at the fast corner. At 0.02 ns (trial
``u1``) the top level ended at +0.013 ns and flat timing failed at
-0.004 ns on the pixel inputs; at 0.03 ns (``u3``) the ECO resized 65
cells, most of them port buffers into delay cells, and setup fell to
+0.017 ns.

Trials
------

Each trial ran the top level's stages from the clock tree to the filled
layout on release 1.3's placement and partition views, in a build folder of
its own, with temporary settings that the repository does not keep, on 7
threads (``p4`` and ``s1``: the clock tree stage alone, 8 threads). The
share is counted in full, as ``make hold-share`` counts it; the last two
columns are the filled layout's worst setup and hold slack in the flow's
routed timing.

=====  ==============================================================  ======  ======  =======  =======
trial  change from release 1.3                                         cells   share   setup    hold
=====  ==============================================================  ======  ======  =======  =======
p4     pixel input registers on a tree of their own, from a chain of   -       -       -        -
       buffers at the band's tap matched to a lead of 0.055 ns at
       the fast corner (clock tree stage: 513 hold buffers there)
q2     p4 through to the filled layout                                 913     4.04%   +0.062   +0.027
q1     q2 with one band delay buffer                                   489     2.30%   +0.051   +0.028
s1     pixel input registers' leaves hung a level up their branch on   -       -       -        -
       buffers of their own (clock tree stage: 63 of 163 moved, the
       fanout limit held the rest, lead 6 ps)
c0     repair_clock_tree on the band's tree (changed nothing)          -       -       -        -
t1     routing step's hold repair aimed at 0.02 ns alone               315     1.08%   +0.171   +0.038
t2     t1 at 0.025 ns                                                  346     1.20%   +0.059   +0.040
u1     hold repaired in the ECO alone, aimed at 0.02 ns                173     0.77%   +0.171   +0.013
u2     u1 at 0.025 ns (release 1.4)                                    164     0.76%   +0.066   +0.020
u3     u1 at 0.03 ns                                                   202     0.94%   +0.017   +0.033
=====  ==============================================================  ======  ======  =======  =======

The pixel input registers' own tree (``p4``, ``q1``, ``q2``) was meant to
clock them before the domain's mean, since their hold check sets the
reference register's early arrival against their own late one with no
common path credited. Matched at the fast corner on the global route's
wires, the tree's long column made them 0.08 to 0.19 ns late at the slow
corner, where their hold then took delay cells, and its estimate was 0.04
to 0.09 ns off the routed wires; the band's tree, rebuilt without them,
also moved. A level up their own branch (``s1``), the fanout limit of the
nets above left 100 of the 163 on their leaves, and their mean lead at the
fast corner grew from 0.010 to 0.016 ns only. Neither is kept.

Release 1.4's layout
--------------------

``make`` on commit ``c0a05d6`` wrote the filled layout of trial ``u2`` byte
for byte. Its hold cells, each followed to the pin it pads:

=================================================  =======
end                                                cells
=================================================  =======
pixel input registers: 57 hold buffers after the    94
input buffers, 4 ahead of them, 33 input buffers
sized into delay cells
FIFO memories' data inputs                         68
a pixel input register's scan input                1
a slew buffer sized into a delay cell              1
=================================================  =======

Before and after, top level (layout figures from ``make``, ``make
scripts``, ``make clock-report``, ``make fill-timing`` and ``make goals``):

==================================================  =====================  =====================
figure                                              release 1.3            release 1.4
==================================================  =====================  =====================
hold cells, counted in full                         297, 1.08%             164, 0.76%
hold buffers (``hold*``) alone                      276, 0.96%             128, 0.56%
delay cells in other buffers' places                21, 0.12%              36, 0.20%
hold buffers added at the tree stage / routing      68 / 208 / 0           66 / 0 / 62
step / ECO
setup repair in the ECO                             0 added, 0 resized     0 added, 1 resized
standard cell area                                  266,855 um2            265,875 um2
routed setup / hold (flow)                          +0.040 / +0.021 ns     +0.066 / +0.020 ns
floating fill grounded, setup / hold                +0.020 / +0.020 ns     +0.049 / +0.015 ns
flat setup / hold                                   +0.040 / +0.003 ns     +0.066 / +0.003 ns
insertion delay and skew, flat, slow                1.917 to 2.174 ns,     1.917 to 2.183 ns,
                                                    0.257 ns               0.266 ns
tap spread slow / typ / fast                        5 / 3 / 4 ps           3 / 1 / 3 ps
core clock tree cells (top level)                   321                    321
==================================================  =====================  =====================

Weaknesses that this leaves:

* The ECO's repair is the last hold repair: its cells lose about 5 ps once
  routed and filled, so the top level ends about 5 ps under the margin
  (+0.020 ns against 0.025), and flat timing keeps +0.003 ns on the pixel
  inputs, as in release 1.3. A layout whose ECO cells lost more would need
  a larger margin.
* With the floating fill grounded the top level's hold reads +0.015 ns
  (+0.020 ns in release 1.3).
* The top level's worst setup path still runs from the FIFO's read side to
  the map parser's state and moves with the hold cells around it.

The kit's own antenna deck
--------------------------

``make antenna-kit`` runs the kit's antenna deck unchanged, with the same
bars and summary as the strict copy (``scripts/antenna_strict.sh`` with
``ANTENNA_DECK=kit``); ``make antenna-kit-test`` sees it fail on a drawn gate
with no diode and pass the gate whose diode only Metal2 joins, which only
the strict copy flags. On release 1.3's merged top GDS it found 0
violations in 40 minutes, and on release 1.4's 0 in 49 minutes, beside
other runs. The strict copy (``make antenna-strict``) found 0 on release
1.4's as well.

Sign-off runs
-------------

The top level's whole run read the layouts of commit ``bd8d4e6`` (equal to
``c0a05d6``'s), with ``-j 6`` beside the project's own checks, and wrote its
figures to ``runs/signoff.csv``; the release run read the same layouts. The
partition's runs of release 1.2 stand, since its layout, GDS and views are
the same byte for byte and the top level's ``levels`` check reads its
report.

.. code-block:: text

   signoff run signoff/dmr_top.toml --record -j 6
   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS dmr_top: 32 passed; not applicable: frozen, record
   figures: power_mw=180.01 setup_slack_ns=0.068825 hold_slack_ns=0.023861
   hold_buffer_share_pct=0.76 tap_spread_slow_ps=3 tap_spread_typ_ps=1
   tap_spread_fast_ps=3 fill_grounded_setup_ns=0.049 fill_grounded_hold_ns=0.015
   clock_power_share_pct=3.6132
   signoff run signoff/dmr_top.toml --release -j 6 --out build/signoff_release/dmr_top
   PASS  record       24 of 24 items passed
   SIGNOFF PASS dmr_top: 33 passed; not applicable: frozen

Sign-off's slack by mode and corner: ``func`` setup +0.069 ns (slow), hold
+0.122 (slow), +0.067 (typical) and +0.024 ns (fast); ``shift`` setup
+1.146 ns (slow) and hold +0.024 ns (fast). Static IR drop 0.187%, power
in the sustained workload 180.01 mW (180.08 mW in release 1.3), of which
the clock takes 6.50 mW (3.61%).

The project's own checks on the same layouts (``make goals``, ``make
scripts``' parts, ``make density``, ``make equivalence``, ``make
handoff-check`` and the checks' bad cases): four-state and scan shift pass,
flat timing passes (+0.066 / +0.003 ns in ``func``, +1.142 / +0.003 ns in
``shift``, skew 0.266 ns), the hold share passes the 2% limit (0.63% and
0.76%), the memory read paths keep +0.505 ns or more, both antenna decks
find 0 violations on the merged GDS, every density rule passes at both
levels (lowest Metal2 at 35.89% on the top level), and both final netlists
are proved equal to the RTL. ``make handoff-check`` passes 23 of 24 items
and fails the same one as in release 1.3: the top level's plain shift-mode
SDC at the slow corner reads +1.1457 ns of setup in OpenSTA, sign-off's
figure, against the flow's own +1.1424 ns, 3.3 ps apart against the
check's tolerance of 3 ps. The item is left failed and listed.

After the release commit, two commits changed comments in
``flow/dmr_top/setup.tcl``; ``make`` rebuilt the top level's stages from them
and wrote the clock tree, routing, ECO and filled DEFs, the netlist and the
GDS byte for byte as signed off.

Reproduction
------------

``make signoff`` on a clean clone of commit ``73e46aa``, with an empty home
folder, ran in 178 minutes beside other runs. Its partition DEF, netlist and
views and its top level's ``4_cts``, ``5_route``, ``6_eco`` and ``7_fill``
DEFs and netlist equal the main build's byte for byte; its GDS files differ
only in the times written into them, and klayout's layout comparison finds
their geometry equal. Its own checks passed (flat timing +0.066 / +0.003 ns,
hold share 0.63% and 0.76%, both antenna decks 0 violations), and it ended
SIGNOFF PASS for the partition (30 passed) and for the top level (32
passed) with the figures above. CI's script ran on a clean clone of commit
``95c09e3`` with no home folder set: 18 of 18 steps passed in 17 minutes.

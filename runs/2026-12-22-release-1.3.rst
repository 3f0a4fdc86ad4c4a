Release 1.3: the top level's hold cells
=======================================

Release 1.3 is release 1.2 with the top level's hold repair reworked. Its
RTL (frozen at commit ``b7fcce2``), testbench (the locked one), floorplan,
placement, H-tree and fill are those of release 1.2, and the partition is
byte for byte the same: ``make`` on the new flow wrote the partition's
``7_fill.def``, ``7_fill.v``, GDS, LEF and the three Liberty views with the
checksums that release 1.2 was signed off with. Only the top level's clock
tree step and everything after it changed.

What the hold share left out
----------------------------

The project's hold share script (``make hold-share``) counted the cells
that the hold repair adds, which it names ``hold*``. The repair also sizes
buffers that stand in a path already into the kit's delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``), mostly the ports' own input and
output buffers, and those kept their names and were not counted. No other
step of the flow uses a delay cell: with hold repair turned off (trial
``mneg`` below) the routed top level holds none. The script now counts both,
in full, so its share is an upper bound on what hold takes (a port would
keep a buffer of its own without hold). Counted so, on the stage databases
of the earlier releases:

===================  ====================  ======================  =========
layout               hold buffers          delay cells in other    share
                                           buffers' places
===================  ====================  ======================  =========
1.1 top level        576, 1.75%            217, 1.27%              3.02%
1.2 top level        549, 1.72%            312, 1.79%              3.51%
1.2 partition        265, 0.43%            76, 0.20%               0.63%
===================  ====================  ======================  =========

The top levels of releases 1.1 and 1.2 were therefore over the
specification's 2%, which their records gave as met (1.75% and 1.72%).
Release 1.0's layout was not rebuilt, and its 0.87% was counted the old
way. The partition's figure is the same in release 1.3. ``make
hold-share-test`` runs the script on two bad copies of the top level, one
with every tenth cell named as a hold buffer and one with every port
buffer sized into a delay cell, and passes only if both fail (11.00% and
3.86% on release 1.3's top level); CI runs it.

What the hold cells pad
-----------------------

To see the need apart from the repair, the top level was run from its
clock tree to the filled layout with no hold repair at all (trial
``mneg``: a hold margin of -1 ns at every stage), and every endpoint under
0.15 ns of hold slack was listed from the filled layout's extracted
parasitics:

========================================  =========  ========  =========  =========
endpoints                                 count      worst     under 0    under
                                          listed     (ns)                 0.1 ns
========================================  =========  ========  =========  =========
pixel input registers (``u_pixel_in``)    163        -0.032    69         163
pixel output ports                        148        +0.063    0          74
map input registers (``u_map`` D)         67         +0.031    0          66
FIFO memories' data inputs (A_DIN)        64         -0.475    55         64
partition inputs                          32         +0.080    0          1
ring registers, scan inputs, others       26         -0.040    3          11
========================================  =========  ========  =========  =========

Only the memories' data inputs, the pixel input registers, two ring paths
and one scan input miss hold on the routed wires. The FIFO memories' data inputs hold
0.98 ns after their clock at the slow corner (0.40 ns at the fast one),
and the registers that drive them switch 0.35 ns (0.12 ns) after theirs;
with the write clock on a leaf of the map tree, 0.17 ns before those
registers, each needs about 0.48 ns of delay at the slow corner. Every
other endpoint class met hold without a cell, and release 1.2's 861 hold
cells came from its margin: the routing step repaired hold to 0.1 ns, and
the tree stage, on estimated wires, to the same.

Causes and fixes
----------------

Margin. Release 1.2 repaired hold to 0.1 ns at both levels, a figure that
an early flow took for the memories' inputs. The routed stages now read the
parasitics that sign-off extracts and the constraints again after them,
and their hold slack comes within 6 ps of sign-off's (+0.103 against
+0.109 ns on release 1.2's top level). Flat
timing across both levels reads the pixel inputs' hold from the mean of
all core registers, the partitions' included, and on release 1.3 it
keeps +0.003 ns there against the top level's own worst of +0.021 ns. The top level now repairs hold to 0.02 ns
(``flow/dmr_top/setup.tcl``); the partition keeps 0.1 ns.

FIFO write clock. The memories' write ports take no path out, and the map
clock's 8 ns leave setup into them more than 7 ns. A buffer of their own
(``sg13g2_buf_16``, ``clock_write``) on the ``map_clk`` pin's net, ahead of
the tree, now clocks both write ports at 0.29 to 0.34 ns at the slow
corner, against 0.50 ns on the tree's leaf and the map registers' mean of
0.68 ns (``flow/dmr_top/write_clock.tcl``). The memory clock step leaves
those pins where that step hangs them (``memory_clock_kept``). The memories'
data inputs then took 89 hold cells, against 113.

Tree stage. On the tree's estimated wires the port budgets count from a
register near the estimated mean arrival, which the routed wires move by
tens of picoseconds. Repaired there to 0.02 ns, the map input registers
drew 61 to 85 hold cells (trials ``m0.02`` and ``w1``) that, by the trial
with no repair, met hold without any once routed. The tree stage now
excludes the ports' paths from its hold repair (``flow/dmr_top/cts.tcl``)
and pads only the memories' inputs, 68 cells.

Routing step. The router's routed repair reads the constraints once, when the
stage is loaded, so it counted the port budgets from the register that the
tree stage's estimate had found nearest the mean. The ECO, which reads the
constraints again after sign-off's parasitics, then found the pixel inputs
under the margin and padded them one by one: 180 and 193 hold buffers in
trials ``x3`` and ``x1``. The routing step now repairs setup alone on the
slow corner's capacitance, reads the constraints again on the extracted
wires, and repairs hold alone on the fast corner's capacitance, on which
every data path comes earlier than on the slow corner's, so hold reads no
better than sign-off's at either corner (``flow/common/route.tcl``, with the
router's two calls in ``tools/hooks.tcl``). The ECO then found nothing
under the margin.

Trials
------

Each trial ran the top level's stages from the clock tree to the filled
layout on release 1.2's placement and partition views, in a build folder
of its own, with the working tree's scripts and settings given by
temporary environment settings that the repository does not keep; the
share is counted in full as above. Threads: 3 for the ``m``, ``v`` and
``a`` trials, 7 for ``x4``, 6 for ``w2``, 8 for the rest (8 is the flow's).

=========  ===========================================================  ======  ============  ==========
trial      change from release 1.2                                      cells   share         setup (ns)
=========  ===========================================================  ======  ============  ==========
m0.1       none (release 1.2 rebuilt)                                   861     3.51%         +0.078
m0.05      hold margin 0.05 ns at every stage                           550     2.18%         -
m0.03      hold margin 0.03 ns                                          476     1.81%         -
m0.02      hold margin 0.02 ns                                          414     1.57%         +0.089
mneg       no hold repair                                               4       0.01%         -
v1 to v4   routed margin 0.02 or 0.03 ns, tree stage's -10, 0 or        430 to  1.43 to       -
           -0.1 ns                                                      543     1.73%
a1 to a4   write clock advanced 0.4 ns through the memory clock         378 to  1.69 to       -
           step, one band delay buffer                                  683     2.53%
w1         write clock buffer, margin 0.02 ns                           367     1.44%         -0.014
w2         write clock buffer, margin 0.1 ns                            824     3.33%         +0.100
w3, w4     write clock buffer, margin 0.03 or 0.05 ns                   427,    1.65%, 2.03%  +0.206,
                                                                        500                   +0.117
x1         w1, and no port hold at the tree stage                       388     1.27%         +0.171
x2         x1 at 0.03 ns                                                507     1.64%         +0.164
x3         x1, hold repaired apart on the fast capacitance              331     1.12%         +0.171
x4         x3, tree skew bound 0.05 ns (7 threads)                      379     1.23%         +0.105
x5         x3, constraints read again before the hold repair            297     1.08%         +0.040
x6         x5, one band delay buffer                                    510     1.65%         +0.101
x7         x5, tree skew bound 0.05 ns                                  280     0.97%         +0.106
x8         x5, pixel input registers 0.1 ns early, built as skew by     761     3.06%         +0.045
           the tree builder
x9, x10    x5 at 0.03 and 0.04 ns                                       421,    1.45%, 1.46%  +0.015,
                                                                        369                   +0.002
x11        x5, pixel input registers hung two stages up their branch    384     1.29%         +0.119
=========  ===========================================================  ======  ============  ==========

The setup column is the filled layout's worst setup slack where it was
read. ``x5`` is release 1.3. ``w1`` missed setup on the map parser's path
(``u_map.u_parser.state``), which also binds release 1.3 (below). ``x7``
met 0.97%, but flat timing failed hold at -0.031 ns on a pixel input
(``pix_in_data[38]``): the tighter band tree moved the top level's mean
away from that of all core registers. ``x8`` changed the whole band tree
(skew 0.659 ns in flat timing, over the 0.6 ns limit), and ``x11``, which
brought 63 of the 163 pixel input registers earlier, gave them less common
clock path with the reference register and more hold need, not less.
Neither is kept.

Release 1.3's layout
--------------------

``make`` rebuilt the new flow's top level on commit ``574665c`` and wrote
the filled layout of trial ``x5`` byte for byte. Its hold cells, each
followed to the pin it pads:

=================================================  =======
end                                                cells
=================================================  =======
pixel input registers                              174
FIFO memories' data inputs                         89
FIFO memories' read addresses                      2
ring and map registers, partition scan inputs,     11
input buffers
delay cells in port buffers' places (input         21
buffers and two slew buffers)
=================================================  =======

Before and after, top level (layout figures from ``make``, ``make
scripts``, ``make clock-report``, ``make fill-timing`` and ``make goals``):

==================================================  =====================  =====================
figure                                              release 1.2            release 1.3
==================================================  =====================  =====================
hold cells, counted in full                         861, 3.51%             297, 1.08%
hold buffers (``hold*``) alone                      549, 1.72%             276, 0.96%
hold buffers added at the tree stage / routing      118 / 431 / 0          68 / 208 / 0
step / ECO
setup repair in the ECO                             0 added, 1 resized     0 added, 0 resized
standard cell area                                  271,371 um2            266,855 um2
routed setup / hold (flow)                          +0.078 / +0.103 ns     +0.040 / +0.021 ns
floating fill grounded, setup / hold                +0.070 / +0.104 ns     +0.020 / +0.020 ns
flat setup / hold                                   +0.078 / +0.098 ns     +0.040 / +0.003 ns
insertion delay and skew, flat, slow                1.900 to 2.184 ns,     1.917 to 2.174 ns,
                                                    0.284 ns               0.257 ns
tap spread slow / typ / fast                        3 / 1 / 3 ps           5 / 3 / 4 ps
core clock tree cells (top level)                   321                    321
FIFO write clock arrival, slow                      0.50 ns (tree leaf)    0.29 to 0.34 ns
==================================================  =====================  =====================

Weaknesses that this leaves:

* The top level's worst setup path, from the FIFO's read side to the map
  parser's state (``u_map.u_parser.state[1]``), runs through weak cells on
  long wires and moved by up to 0.12 ns between trials that changed only
  hold cells; release 1.3 keeps +0.040 ns on it, and +0.020 ns with the
  floating fill grounded.
* Flat timing keeps +0.003 ns of hold on the pixel inputs, whose budget it
  counts from the mean of all core registers; the top level's own stages
  count from the band's registers alone, and read +0.021 ns at worst.
* The goal of 1.0% is not met: 1.08% counted in full (0.96% for the hold
  buffers alone). The pixel input registers, clocked in the band after the
  core domain's mean arrival, hold the largest share.

Sign-off runs
-------------

The top level's whole run read the layouts of commit ``0d73814`` (equal to
``574665c``'s), with ``-j 6`` beside the project's own checks, and wrote its
figures to ``runs/signoff.csv``. The partition's runs of release 1.2 stand,
since its layout, GDS and views are the same byte for byte and the top
level's ``levels`` check reads its report.

.. code-block:: text

   signoff run signoff/dmr_top.toml --record -j 6
   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          ... ran 862 KLayout rules, density
   OPEN  goals        hold_buffer_share_pct 1.08 (at most 1)
   SIGNOFF OPEN dmr_top (not signed off): 31 passed; open: goals; not applicable: frozen, record
   figures: power_mw=180.08 setup_slack_ns=0.04245 hold_slack_ns=0.022661
   hold_buffer_share_pct=1.08 tap_spread_slow_ps=5 tap_spread_typ_ps=3
   tap_spread_fast_ps=4 fill_grounded_setup_ns=0.02 fill_grounded_hold_ns=0.02
   clock_power_share_pct=3.5991
   signoff run signoff/dmr_top.toml --release -j 6 --out build/signoff_release/dmr_top
   SIGNOFF FAIL dmr_top (not signed off): 32 passed; failed: goals; not applicable: frozen

Sign-off's slack by mode and corner: ``func`` setup +0.042 ns (slow), hold
+0.150 (slow), +0.073 (typical) and +0.023 ns (fast); ``shift`` setup
+1.042 ns (slow) and hold +0.023 ns (fast). Static IR drop 0.182%, power in
the sustained workload 180.08 mW (180.40 mW in release 1.2), of which the
clock takes 6.48 mW (3.60%).

The project's own checks on the same layouts (``make scripts``, ``make
density``, ``make equivalence``, ``make hold-share-test``): four-state and
scan shift pass, flat timing passes (+0.040 / +0.003 ns, skew 0.257 ns),
the hold share passes the 2% limit (0.63% and 1.08%), the memory read paths
keep +0.505 ns or more, the strict antenna deck finds 0 violations on the
merged GDS (34 minutes), every density rule passes at both levels (lowest
Metal2 at 35.91% on the top level), and both final netlists are proved
equal to the RTL. ``make handoff-check`` passes 23 of 24 items and fails
one: the top level's plain shift-mode SDC at the slow corner reads
+1.0416 ns of setup in OpenSTA, the figure that sign-off gives, against the
flow's own +1.0385 ns, 3.1 ps apart against the check's tolerance of 3 ps.
The path is a crossing from the ring to the core domain, bounded by a
``set_max_delay`` that ignores clock latency. The item is left failed and
listed.

Reproduction
------------

``make signoff`` on a clean clone of commit ``0d73814``, with an empty home
folder, ran in 117 minutes beside other runs. Its partition DEF, netlist
and views and its top level's ``4_cts``, ``5_route``, ``6_eco`` and
``7_fill`` DEFs and netlist equal the main build's byte for byte, its own
checks passed (flat timing +0.040 / +0.003 ns, hold share 0.63% and
1.08%), and it ended SIGNOFF PASS for the partition (30 passed) and
SIGNOFF OPEN for the top level (31 passed, open: goals) with the figures
above. CI's script ran on a clean clone of commit ``eb63f54`` with no home
folder set: 18 of 18 steps passed in 18 minutes, the hold share script's
bad cases among them.

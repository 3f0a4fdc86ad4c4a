Release 2.2: frame order of the map stream, clock gating and the release goals
==============================================================================

Release 2.2 mends a fault of release 2.1's line recovery and brings back the
release goals that release 2.1 missed. A lane that waited for a restart
segment across a frame start took the previous frame's late segment for the
new frame, and from then on corrected every frame from the records of the
frame before. The lane list now tells the frames of the map stream apart by
the order of line indices (Line start in :doc:`../doc/interface`), in
``eco/frame_late_rtl.patch``. Both levels are laid out again by the flow,
since the change touches every lane of every partition. The partition is now
synthesized with clock gates, which takes its power from 38.35 to 31.87 mW,
and the top level sizes its band branch in a routed stage of its own.

Steps and what each decided
---------------------------

Each step ran ``make`` (or the named stage on a copy of the build) and was
judged on routed slack, the floorplan check and the release goals.

===  ================================================  ==========================================
try  change                                            result
===  ================================================  ==========================================
1    frame order in the lane list, release 2.1's       synthesis 29,991 cells; partition routed
     flow                                              +0.293 / +0.138 ns, but placed utilization
                                                       63.3%, over the ceiling of 63%
2    clock gates inferred by synthesis under the       none: every register's clear lies behind
     flow's constraints                                the test inputs' timing exceptions
3    gates under the functional constraints, reset     760 gates over 3,300 bits, 23,707 cells,
     port named, any group size                        area 4% under try 1; placed utilization
                                                       about 60%, under the floor of 61%
4    gates for enables of 16 bits or more              166 gates over 1,300 bits; placed 61.7%;
                                                       partition +0.367 / +0.139 ns, power
                                                       31.87 mW; equivalence proved in 6 s
5    partition clock wires held to Metal4 and Metal5   setup +0.471 ns; clock fill delay 37 ps
                                                       against 37; not taken
6    partition fill farther from the tree on Metal2    33 to 36 ps (table below); not taken
     and Metal3
7    top ECO's hold margin 0.025, 0.02 and 0.015 ns    hold cells 1.11%, 1.00% and 0.89%; at
                                                       0.015 ns top hold +0.007, flat +0.014 ns
8    band branch: ECO sizes the second and tap         tap spread 19 ps slow (goal 15)
     buffers on the routed wires (release 2.1)
9    the ECO frees the first band buffer too           4 ps predicted, 23 ps after the ECO routed
                                                       the trunk's root net again
10   a band stage (all three buffers, routed again),   tap spread 11 / 7 / 3 ps
     then the ECO (second and tap buffers)
11   tree step pads the memories to 0.025 ns, ECO      hold cells 0.90%, top hold +0.006 ns, flat
     repairs hold to 0.015 ns                          +0.011 ns
===  ================================================  ==========================================

Clock gating
------------

The partition's flops took 24.6 mW of its 38.35 mW in release 2.1, nearly all
of it in their clock pins: 5,552 flops at 4.4 uW each, of which only the
register tables' were behind the RTL's clock gates. Synthesis infers a gate
only for an enable whose registers' clear is a named reset and not under a
timing exception, and the flow's constraints put exceptions on the test
inputs, which reach every clear through the reset synchronizer's bypass. The
partition is therefore synthesized under the functional constraints, with
``rst_n`` named as the reset (``tools/README.rst``). With every enable
gated the cell area fell 4% and the placed utilization under the floor of
61%, so gates go only to enables of 16 bits or more (the lane lists, the
decoders' words, the pixel pipe's wide registers). The gates' test enable is
wired to ``scan_en`` by the scan swap, so that shift clocks every flop.

Clock fill delay
----------------

``make fill-clock-space`` (with the tree's wires on Metal4 and Metal5, try 5)
gave, at the slow corner, against the unfilled latest register arrival of
1.460 ns. The density is the GDS's over the level, or, where marked, the
fill stage's own share of the free area at its last pass:

==============================  ==========  ============  ===============================
fill spacing from the tree      tree load   latest +ps    Metal2 / Metal3 density        
==============================  ==========  ============  ===============================
none                            +14.2%      79            -
release (Metal2 0, Metal3 0.5)  +7.8%       37            39.6% / 39.4% (stage)       
Metal2 0.5, Metal3 1.0          -           36            38.22% / 38.97%
Metal2 1.0, Metal3 1.0          -           35            36.99% / 38.90%
Metal2 1.0, Metal3 2.0          -           33            36.98% / 36.94%
Metal2 0.5, Metal3 2.0          -           34            38.21% / 36.94%
2 um on every layer             +1.6%       7             32.2% / 32.4% (stage)       
==============================  ==========  ============  ===============================

Only 2 um on Metal2 meets 30 ps, and it leaves Metal2 under the kit's 35%.
The coupling sits beside the registers' clock pins and vias on Metal2, where
the tied fill comes closest, not along the tree's wires, which try 5 moved
to Metal4 and Metal5 without a gain. The goal stays open at 37 ps in
``signoff/pending``.

Band branch
-----------

The band's tap must arrive within 15 ps of the partitions' taps. The route
stage sizes the band branch on a global route, whose estimate put two
partitions' taps 60 ps after the other two, and chose a weak first buffer
(``sg13g2_buf_2``). With that first buffer the ECO's best was 13 ps before
the fill and 19 ps after it. Sizing all three buffers in the ECO predicted
4 ps, but a new first buffer routes the trunk's root net again up to its
input, and the tap landed 23 ps late. A stage of its own (``5_band``) now
sizes all three on the extracted routed wires and routes them, and the ECO
sizes the second and tap buffers once more on the wires that stage left,
which landed within 2 ps of its estimate: 11 ps slow, 7 typ and 3 fast after
the fill.

Hold cells
----------

Most of the top level's hold cells sit on its own input ports (pixel data,
map FIFO write data) and on the map FIFO's data inputs, which need 0.2 to
0.5 ns each. With the clock-gated partitions' views, the ECO at 0.015 ns left
the top level's worst hold at +0.006 ns and flat timing across both levels
at +0.011 ns, so the margin fell from 0.025 to 0.015 ns. The tree step keeps
0.025 ns for the memories' inputs: at 0.015 ns there the ECO's routed repair
of them took 1.09% of the cell area, against 0.90%.

Sign-off
--------

Whole runs on the layouts of ``f6a8144``: ``dmr_plane`` SIGNOFF OPEN, 29
passed, goals open on the clock fill delay alone (power 31.869 mW, setup
+0.368, hold +0.139 ns, mutants 30/30 and 17/20); ``dmr_top`` SIGNOFF OPEN,
31 passed, open: levels (power 155.74 mW, setup +0.092, hold +0.007 ns,
mutants 30/30 and 18/20). ``dmr_plane --release``: SIGNOFF FAIL, 30 passed,
goals. Own checks passed: scan shift (chains of 1,413 in the partitions),
four-state, flat timing (+0.132 / +0.011 ns; skew 0.409 ns, insertion
1.883 to 2.293 ns), memory paths (+0.643 ns worst), density (lowest Metal2
38.50% / 36.76%), equivalence of both levels, hand-off check 24 of 24, slack
gate and its cases.

What was not run or stays open
------------------------------

* The partition's clock fill delay goal (37 ps against 30).
* Surviving mutants: 97 and 103 in the partition (since release 1.0), 100
  (the update of the last line index, which appears equivalent since the
  line index holds from one line start to the next; not proved), and 92 and
  96 in the top level's draw.
* Not run: the top level's release run to its end, the antenna decks on the
  new top GDS, CI's script on a clean clone of the final commit.

Askeaton-DMR releases
=====================

Each release is named by its commit. A tag does not travel with the
repository's main branch, so none is used. Every release holds the engine
at two decoder lanes a partition, which serves 2,560 x 1,440 at 60 Hz, laid
out and signed off at both levels, with the hand-off views for chip
integration.

=======  ===========  =====================================================
release  commit       what changed
=======  ===========  =====================================================
2.4      see below    lanes count every frame start that they owe, up to
                      255, after a map stream that stops across whole
                      frames; top ECO repairs setup to 0.45 ns ahead of
                      the fill; both levels laid out again
2.3      ``2453c4d``  partition's fill kept 2 um off the layers next to
                      its long clock nets; both levels laid out again;
                      every release goal met
2.2      ``f6a8144``  lanes tell the frames of the map stream apart after
                      a frame start; partition synthesized with clock
                      gates; band branch sized on routed wires in a stage
                      of its own; top ECO's hold margin 0.015 ns; layouts
                      new; partition clock fill delay goal open
2.1      ``3916687``  ring reset during an access, line recovery after a
                      lost, damaged or late record, CI's routed slack
                      gate; both levels laid out again from the patched
                      RTL; not signed off (power, clock fill delay and top
                      hold-cell goals missed)
2.0      ``dd102bd``  correction enable (``CONTROL``) in each plane, as a
                      functional ECO on release 1.4's routed partition;
                      top level's layout as in 1.4
1.4      ``bd8d4e6``  top level's hold repaired in its ECO alone, on
                      sign-off's parasitics, each end aimed at its margin;
                      every goal met; partition and fill as in 1.2
1.3      ``0d73814``  top level's hold repair reworked (FIFO write clock
                      ahead of the map tree, 0.02 ns margin on extracted
                      wires), hold share counted in full; partition and
                      fill as in 1.2; top-level hold share goal open
1.2      ``8bd0839``  fill kept clear of each level's clock tree and of the
                      long nets of the least-slack paths, band branch
                      matched on the routed wires, blanket setup margin
                      removed; top-level hold share goal open
1.1      ``7a1a5c5``  metal and Activ fill at both levels, the kit's
                      density rules passed, timing closed with the fill
1.0      ``d9e0697``  first release, no fill
=======  ===========  =====================================================

Release 2.4
-----------

Release 2.4 mends the lanes' count of the frames of the map stream that
they owe. In release 2.3 a frame start that was not corrected added a frame
only if no segment had arrived since the frame start before, and the count
stopped at three; after a map stream that stopped for about a frame or more
and started again, held records of earlier frames that arrived during a
frame set the count back to one, and every later frame was corrected from
the records of the frame before, with nothing flagged. The runs that decided
the release are in ``runs/2026-12-24-release-2.4.rst``; the figures come
from the layouts of commit ``3aaa1d4``, which every later commit keeps.

What changed
~~~~~~~~~~~~

* RTL (``eco/frame_owed_rtl.patch``, ``plane_lane_list.sv``): each frame
  start that is not corrected adds a frame to what an aligned lane still
  owes, whatever has arrived meanwhile, up to 255 (an 8-bit count). Line
  start in :doc:`interface` gives the rule and the limits that remain.
* Model and cases (``eco/frame_owed_model.patch``): the model follows the
  rule, with tests of it and of the bound. ``overrun`` gains map stops
  through two and three whole frames of six lines with a full-rate restart
  in mid-frame, and the new four-lane run ``four_stall`` stops through one,
  two, three and five frames. The generator fails unless every corrected
  line is corrected from its own frame's record. On release 2.3's RTL both
  runs fail (lines corrected from the previous frame's records, then the
  watchdog).
* Bench (``eco/frame_owed_tb.patch``): frames that start unheld are checked
  together with the held frame before them; ``LANES=4`` runs ``four`` and
  ``four_stall``.
* Top level's ECO (``flow/dmr_top/eco.tcl``): setup is repaired to 0.45 ns,
  since the fill took 0.38 ns from the map FIFO's flag path of 20 short
  nets, which the fill guard does not cover; the pixel inputs are held
  0.01 ns past the hold margin (was 0.005 ns), for flat hold timing.
* Both levels are laid out again by ``make`` from the patched RTL. No ECO
  script on a routed database is part of the release.

Sign-off
~~~~~~~~

Whole runs (``--record``): ``dmr_plane`` SIGNOFF PASS, 30 passed, power
32.24 mW, setup +0.462 / hold +0.124 ns, clock fill delay 5 ps; ``dmr_top``
SIGNOFF PASS, 32 passed, power 157.11 mW, setup +0.199 / hold +0.019 ns, tap
spread 5 / 3 / 2 ps, hold cells 0.90%. Release runs (``--release``):
``dmr_plane`` SIGNOFF PASS, 31 passed; ``dmr_top`` SIGNOFF PASS, 33 passed.

Known limits
~~~~~~~~~~~~

* Matching records by line index cannot tell some damage apart; a map
  stream that falls more than 255 frames behind, or that leaves out whole
  frames or starts again at another frame than the one it stopped in, puts
  the lanes' count of owed frames off. :doc:`interface` (Line start) lists
  each case.

Release 2.3
-----------

Release 2.3 meets the partition's clock fill delay goal, the one release
goal that release 2.2 left open. Its RTL, constraints and flow are release
2.2's but for the partition's fill. The runs that decided it are in
``runs/2026-12-24-release-2.3.rst``; the figures come from the layouts of
commit ``2453c4d``, which every later commit keeps.

What changed
~~~~~~~~~~~~

* Partition fill (``flow/dmr_plane/fill.tcl``): the clock tree's nets of
  300 um of wire or more, 60 nets on Metal4 and Metal5, keep 2 um from the
  fill on their own layer and on the layers next to it. The fill delays the
  latest register clock arrival by 9 ps at the slow corner, against 37 ps,
  and the partition's Metal2 and Metal3 densities fall to 38.17% and 38.35%.
  The fill stage checks the new distance, and ``make fill-clock-test`` sees
  that check stop a fill drawn with every keep-out on the wire's own layer.
* ``make fill-trunk-space`` measures the delay and the density against the
  nets' length, the distance and the layers kept.
* Both levels are laid out again by ``make``; the top level with release
  2.2's flow on the partition's new views.

Sign-off
~~~~~~~~

Whole runs (``--record``): ``dmr_plane`` SIGNOFF PASS, 30 passed, power
31.81 mW, setup +0.383 / hold +0.139 ns, clock fill delay 9 ps; ``dmr_top``
SIGNOFF PASS, 32 passed, power 155.37 mW, setup +0.064 / hold +0.015 ns, tap
spread 10 / 6 / 7 ps, hold cells 1.00%. Release runs (``--release``):
``dmr_plane`` SIGNOFF PASS, 31 passed; ``dmr_top`` SIGNOFF PASS, 33 passed.

Known limits
~~~~~~~~~~~~

* Matching records by line index cannot tell some damage apart, and a map
  stream that falls a whole frame behind while segments still arrive leaves
  the lanes a frame behind. :doc:`interface` (Line start) lists each case.
* The top level's hold cells take 1.002% of its cell area, at the goal of
  1.0% as stated to one decimal; the figure counts delay cells that took a
  port buffer's place in full.

Release 2.2
-----------

Release 2.2 mends a fault of release 2.1's line recovery and meets again
the power and hold-cell goals that release 2.1 missed. The runs that
decided it are in ``runs/2026-12-24-release-2.2.rst``; the figures come
from the layouts of commit ``f6a8144``.

What changed
~~~~~~~~~~~~

* Lanes (``eco/frame_late_rtl.patch``): each arriving segment is marked as
  beginning a frame of the map stream when its index is not above the
  previous arrival's, or is above the last line before the latest frame
  start. A frame start that is not corrected leaves the lane owing a
  frame, and the segments ahead of the one that begins it are spent or
  dropped; a frame with no arrival while the lane owes counts one more, up
  to three. For line 0 the lane takes the next frame's line 0 segment that
  ends its window, so frames of one line recover too. Line start in
  :doc:`interface` gives the rules and the damage that they cannot tell
  apart.
* Model, cases and testbench (``eco/frame_late_model.patch``,
  ``eco/frame_late_tb.patch``, ``eco/frame_late_readme.patch``): the model
  follows the new rules; ``overrun`` and ``four`` gain a map stop and
  full-rate restart across a frame start after a 10-line frame, the same
  with a frame of no records between, and frames of one line with a late
  record. The bench can hold a record a number of cycles after a line's
  first beat. ``faults`` frame 2 now corrects line 2 from its own late
  record.
* Synthesis (``tools/``): the partition gets a clock gate for every group of
  16 or more registers that share an enable (166 gates), named reset and
  functional constraints for that run, and hints for the equivalence check.
  The scan swap wires the gates' test enable to ``scan_en``.
* Flow: a top-level stage ``5_band`` sizes the band branch's three buffers
  on the extracted routed wires before the ECO, which sizes the second and
  tap buffers again; the ECO repairs hold to 0.015 ns and the tree step pads
  the memories' inputs to 0.025 ns. ``scripts/clock_load.py`` compares net
  names without their escapes.
* ``signoff/pending`` uses the sign-off command's keys.

Sign-off
~~~~~~~~

Whole runs (``--record``): ``dmr_plane`` SIGNOFF OPEN, 29 passed, goals open
on the listed clock fill delay (37 ps against 30), power 31.87 mW, setup
+0.368 / hold +0.139 ns; ``dmr_top`` SIGNOFF OPEN, 31 passed, open: levels
(the partition's open goal), power 155.74 mW, setup +0.092 / hold +0.007 ns,
tap spread 11 / 7 / 3 ps, hold cells 0.90%. Release runs: ``dmr_plane``
SIGNOFF FAIL, 30 passed, goals (the open item fails a release run); the top
level's, SIGNOFF FAIL, 32 passed, levels (the partition's open item). The
strict and the kit's antenna decks found 0 violations on the top level's
GDS.

Known limits
~~~~~~~~~~~~

* Matching records by line index cannot tell some damage apart, and a map
  stream that falls a whole frame behind while segments still arrive leaves
  the lanes a frame behind. :doc:`interface` (Line start) lists each case.
* The partition's clock fill delay goal is open at 37 ps
  (``signoff/pending``); release 2.3 meets it.

Release 2.1
-----------

Release 2.1 mends three faults of release 2.0. Its RTL, testbench, model
and cases are the frozen ones with the patches of ``eco/series`` applied
(``make sources``), and ``make`` lays out both levels from them with the
release's flow. The runs that decided it are in
``runs/2026-12-24-release-2.1.rst``; the figures come from the layouts of
commit ``3916687``.

What changed
~~~~~~~~~~~~

* Ring node and handshake (``eco/ring_reset_rtl.patch``): the held access
  and the request toggle are cleared only while both the core and the ring
  are in reset, the node's frame tracking and first delay stages clear at a
  ring clock edge, and the answer register has no reset. A ring reset no
  longer drops, splits or locks an access that has been issued. The
  crossing waiver of the held access in ``signoff/dmr_top.toml`` says why it
  holds, with an entry for the core reset into it.
* Lanes (``eco/line_recovery_rtl.patch``): a lane that is not corrected
  picks its restart segment by the rules of Line start in
  :doc:`interface` (restart point, a window that ends at the next line 0,
  a look behind a line 0 for a damaged index), drops late segments on
  arrival while it waits, and stays frame-aligned once aligned. A miss
  drops only the line's own codes and keeps the next segment's. The
  partition's synthesis has 29,557 cells against release 2.0's 29,506.
* Model, cases and testbench (``eco/line_recovery_model.patch``,
  ``eco/recovery_tb.patch``, ``eco/cases_readme.patch``): a ring reset sweep
  in ``ring`` and ``four``, recovery frames in ``overrun`` and ``four``, and
  the cases of ``credits``, ``late``, ``abort``, ``faults`` and
  ``underflow`` made again by the generator.
* Flow: the top level's tree step leaves the partitions' outputs to the
  ECO, the ECO holds the pixel inputs 0.005 ns past its margin, and the
  H-tree's trunk and band branch keep signals at twice TopMetal1's spacing.
* CI: ``scripts/check_slack.py`` also reads each level's last routed
  database at the slow corner for setup and the fast corner for hold, and
  ``make slack-test`` sees it fail on its cases. The pending list is
  ``signoff/pending``.
* The planted lane fault (``tests/faults/half_rate_lane.patch``) now slows
  the decoder's bits-ready flag, since its old lines are changed by the
  line-recovery patch.
* Release 2.0's ECO scripts, its configurations and release 1.4's checksum
  check leave the build and CI; they run at commit ``67a9d22``.

Sign-off
~~~~~~~~

The partition's configuration ``dmr_plane`` ends its whole run
(``--record``) in SIGNOFF FAIL with 29 passed and its release run with 30
passed, each failing the goals alone: power 38.345 mW against release 1.1's
38.07 mW, and a clock fill delay of 32 ps against 30 ps. The top level's
``dmr_top`` ends its whole run in SIGNOFF FAIL with 29 passed (goals, the
partition's report, and two planted faults that could not run) and its
release run with 31 passed (goals and the partition's report): power 181.72
mW against 181.13 mW and hold cells 1.03% against 1.0%. After the testbench
gained two recovery frames, ``--only bench,coverage,mutants,gatesim`` passes
at both levels. The project's own checks pass: scan shift (chains of
1,388 in the partitions), four-state, flat timing (+0.038 / +0.006 ns),
hold share, memory paths, taps (6 / 7 / 5 ps), density, both antenna decks
(0 violations), equivalence of both levels with the patched RTL, the slack
gate and the hand-off check (24 of 24).

Known limits
~~~~~~~~~~~~

* Matching records by line index cannot tell some damage apart: a record
  damaged to the next line's index, a damaged index 0 with the map behind or
  on a frame's last line, a damaged index above the last line on a frame's
  last record, and a segment of the previous frame arriving after a frame
  start. :doc:`interface` gives what each costs.
* The goals missed are listed in ``signoff/pending`` with their causes.

Release 2.0
-----------

Release 2.0 is commit ``dd102bd``. It adds the correction enable of
:doc:`interface` (register ``CONTROL`` at 0x0B0 of each plane) to release
1.4 as an ECO. Release 1.4's RTL, testbench and scripts are unchanged and
``make`` still rebuilds it; ``make eco`` applies ``eco/*.patch`` to a copy
and changes release 1.4's filled, routed partition by script (Correction-enable
ECO in :doc:`plan`). The steps, trials and figures are in
``runs/2026-12-23-correction-enable-eco.rst``.

What changed
~~~~~~~~~~~~

* Each plane has ``CONTROL``: ``ENABLE`` taken at frame starts, ``ENABLED``
  showing the value in force, reset 0x3, so that the design after reset
  behaves as release 1.4 does. A frame with the correction off passes every
  pixel as ``4 * gray`` at the same latency, and the lanes keep decoding and
  retiring the map.
* The partition gains five flip-flops on the reciprocals' gated clock, 55
  cells in the cones of the changed registers and one repair buffer, and
  loses one buffer. No start cell moved; 145 nets were routed again.
* The top level's RTL, netlist and layout are release 1.4's; its GDS is
  merged with the ECO partition's, and its Liberty views are written again.
* The testbench gains phases in ``reset_core``, ``underflow``, ``ring`` and
  ``overrun``, and a partition port bench in ``tb/ports``, all as patches.
* ``make release-check`` holds the rebuilt release 1.4 to its checksums.
* CI runs release 2.0's partition coverage and mutants beside the flow, and
  ``make eco`` with its equivalence.

Sign-off
~~~~~~~~

The partition's configuration ``dmr_plane_eco`` ends its whole run
(``--record``) on commit ``dd102bd``'s layouts in SIGNOFF PASS (31 passed) and its
release run in SIGNOFF PASS (32 passed). The top level's ``dmr_top_eco``
ends its whole run in SIGNOFF PASS (33 passed) and its release run in
SIGNOFF PASS (34 passed). Release 1.4's configurations pass ``--only lock,design,bench`` in CI.
The project's own checks on release 2.0 pass: scan shift (chain 1 of each
partition 1,385 flops), four-state, flat timing, hold share, memory paths,
taps, density, equivalence of both levels with the patched RTL, both
antenna decks (0 violations) and the hand-off check (23 of 24, as in
release 1.4).

Known limits
~~~~~~~~~~~~

* The hand-off check's item for the top level's plain shift-mode SDC at the
  slow corner stays failed at 3.3 ps against its 3 ps tolerance. Its cause
  is the router's timer, which works out an effective capacitance 1.1 fF
  larger than OpenSTA's on the same pi model of one net of the ring
  crossing.
* The three surviving partition mutants are those of release 1.2, argued in
  ``runs/2026-12-22-mutants.rst``; the draw put one mutant in the new lines
  (``hit_control`` inverted), which ``overrun`` catches.
* The resynthesized top level, sign-off's ``files.synth``, differs from
  release 1.4's top netlist by 23 cells, because synthesis reads the ECO
  partition's slow view; equivalence proves the final netlist against it and
  against the RTL.

Release 1.4
-----------

Release 1.4 is commit ``bd8d4e6``. Its layouts are those that ``make``
builds from commit ``c0a05d6``, which the later commits keep; the commits
after ``c0a05d6`` add the kit's antenna deck as a check, comments,
documents and run records only. Its RTL, testbench, partition (byte for
byte), floorplan, placement, H-tree, clock tree and fill are those of
release 1.3; the top level's routing step and ECO change. The cause, the
trials and the figures before and after are in
``runs/2026-12-23-hold-repair.rst``.

What changed
~~~~~~~~~~~~

* The top level repairs hold in its ECO alone, on the SPEF files extracted
  as sign-off extracts them and with the constraints read again after
  them, and each end that misses the margin is aimed at it and no further
  (``repair_hold_to_margin`` in ``tools/hooks.tcl``). The router's own
  hold repair had put 208 hold buffers on 93 ends that one buffer each
  would have mended, and its extraction read hold up to 0.018 ns better
  than sign-off's. The routing step repairs setup alone; the clock tree
  step still pads the memories' data inputs.
* The top level's hold margin is 0.025 ns (0.02 ns in release 1.3), since
  the ECO's cells land about 5 ps under it once routed and flat timing
  counts the pixel inputs from a mean about 0.018 ns earlier.
* ``make antenna-kit`` runs the kit's own antenna deck, unchanged, on the
  merged top GDS, beside the strict copy.

Sign-off
~~~~~~~~

The partition's layout is release 1.2's, byte for byte, so its runs of
release 1.2 stand (SIGNOFF PASS, whole and release). The top level, with
the partition as a hardened block:

.. code-block:: text

   signoff run signoff/dmr_top.toml --record -j 6
   SIGNOFF PASS dmr_top: 32 passed; not applicable: frozen, record
   signoff run signoff/dmr_top.toml --release -j 6 --out build/signoff_release/dmr_top
   SIGNOFF PASS dmr_top: 33 passed; not applicable: frozen

=========================================  ============================  ============================
figure, top level                          release 1.3                   release 1.4
=========================================  ============================  ============================
setup slack, sign-off (slow)               +0.042 ns                     +0.069 ns
hold slack, sign-off (fast)                +0.023 ns                     +0.024 ns
shift setup slack, sign-off (slow)         +1.042 ns                     +1.146 ns
setup / hold, floating fill grounded       +0.020 / +0.020 ns            +0.049 / +0.015 ns
flat setup / hold                          +0.040 / +0.003 ns            +0.066 / +0.003 ns
static IR drop                             0.182%                        0.187%
power, workload (whole block)              180.08 mW                     180.01 mW
tap spread, slow / typ / fast              5 / 3 / 4 ps                  3 / 1 / 3 ps
insertion delay and skew, slow (flat)      1.917 to 2.174 ns, 0.257 ns   1.917 to 2.183 ns, 0.266 ns
hold cells, counted in full                297, 1.08% (goal 1.0%, open)  164, 0.76% (goal met)
standard cell area                         266,855 um2                   265,875 um2
density, lowest metal layer                Metal2 35.91%                 Metal2 35.89%
=========================================  ============================  ============================

Reproduction
~~~~~~~~~~~~

``make`` on the main build, after two later commits changed comments in
``flow/dmr_top/setup.tcl``, rebuilt the top level's stages and wrote its
clock tree, routing, ECO and filled DEFs, netlist and GDS byte for byte as
signed off. ``make signoff`` ran on a clean clone of commit ``73e46aa`` with
an empty home folder and its own build folder, in 178 minutes beside other
runs. It rebuilt both levels from the RTL, whose filled DEFs, netlists,
partition views and the top level's clock tree, routing and ECO DEFs
matched the main build byte for byte (the GDS files differ only in the
times written into them; klayout's layout comparison finds their geometry
equal), passed the project's own checks with both antenna decks, and ended
the sign-off runs as follows; the clone has no lock to compare with, so the
lock check was not applicable there:

.. code-block:: text

   SIGNOFF PASS dmr_plane: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS dmr_top: 32 passed; not applicable: lock, frozen

Its top-level figures equal the whole run's (setup +0.069 ns, hold
+0.024 ns, 180.01 mW, hold share 0.76%). CI's script ran on a clean clone
of commit ``95c09e3`` with no home folder set: 18 of 18 steps passed in 17
minutes.

Known limits
~~~~~~~~~~~~

The limits of release 1.3 below hold for release 1.4 as well, except that
its hold share goal is met and the kit's own antenna deck has run. The
top level's hold at sign-off, +0.024 ns (+0.015 ns with the floating fill
grounded), comes from a repair that lands about 5 ps under its 0.025 ns
margin once its cells are routed, and flat timing keeps +0.003 ns on the
pixel inputs. The hand-off check's one failed item is now 3.3 ps apart
(+1.1457 ns in OpenSTA against the flow's +1.1424 ns), on the same ring
crossing.

Release 1.3
-----------

Release 1.3 is commit ``0d73814``. Its layouts are those that ``make``
builds from commit ``574665c``, which the later commits keep; the commits
after ``0d73814`` add documents and run records only. Its RTL, testbench,
partition (byte for byte), floorplan, placement, H-tree and fill are those
of release 1.2; the top level changes from its clock tree step on. The
causes, the trials and the figures before and after are in
``runs/2026-12-22-release-1.3.rst``.

What changed
~~~~~~~~~~~~

* The hold share script counts the delay cells that the hold repair puts
  in the place of port and other buffers, in full, beside the buffers that
  it adds. Counted so, the top levels of releases 1.1 and 1.2 took 3.02%
  and 3.51% of their cell area, over the specification's 2%, which their
  records gave as met at 1.75% and 1.72%. ``make hold-share-test`` sees the
  script fail on two bad cases; CI runs it.
* The FIFO memories' write ports hang on a buffer of their own on the
  ``map_clk`` pin's net, about 0.35 ns before the map registers at the slow
  corner (``flow/dmr_top/write_clock.tcl``).
* The top level repairs hold to 0.02 ns (0.1 ns before; the partition keeps
  0.1 ns). The tree stage no longer pads the ports' paths, whose budgets it
  counts from an estimated mean arrival. The routing step repairs setup on
  the slow corner's capacitance, reads the constraints again on the
  extracted wires, and repairs hold on the fast corner's capacitance.

Sign-off
~~~~~~~~

The partition's layout is release 1.2's, byte for byte, so its runs of
release 1.2 stand (SIGNOFF PASS, whole and release). The top level, with the
partition as a hardened block, passes every check but the goals check,
where the hold share stands open in ``tb/pending``; its whole run ends open
and its release run fails on that item alone:

.. code-block:: text

   signoff run signoff/dmr_top.toml --record -j 6
   SIGNOFF OPEN dmr_top (not signed off): 31 passed; open: goals; not applicable: frozen, record
   signoff run signoff/dmr_top.toml --release -j 6 --out build/signoff_release/dmr_top
   SIGNOFF FAIL dmr_top (not signed off): 32 passed; failed: goals; not applicable: frozen

The failing item is ``hold_buffer_share_pct: 1.08 (at most 1)``.

=========================================  ============================  ============================
figure, top level                          release 1.2                   release 1.3
=========================================  ============================  ============================
setup slack, sign-off (slow)               +0.080 ns                     +0.042 ns
hold slack, sign-off (fast)                +0.109 ns                     +0.023 ns
setup / hold, floating fill grounded       +0.070 / +0.104 ns            +0.020 / +0.020 ns
flat setup / hold                          +0.078 / +0.098 ns            +0.040 / +0.003 ns
static IR drop                             0.181%                        0.182%
power, workload (whole block)              180.40 mW                     180.08 mW
tap spread, slow / typ / fast              3 / 1 / 3 ps                  5 / 3 / 4 ps
insertion delay and skew, slow (flat)      1.900 to 2.184 ns, 0.284 ns   1.917 to 2.174 ns, 0.257 ns
hold cells, counted in full                861, 3.51%                    297, 1.08% (goal 1.0%, open)
standard cell area                         271,371 um2                   266,855 um2
density, lowest metal layer                Metal2 35.86%                 Metal2 35.91%
=========================================  ============================  ============================

Reproduction
~~~~~~~~~~~~

``make signoff`` ran on a clean clone of commit ``0d73814`` with an empty
home folder and its own build folder, in 117 minutes beside other runs. It
rebuilt both levels from the RTL, whose filled DEFs, netlists, partition
views and the top level's clock tree, routing and ECO DEFs matched the main
build byte for byte, passed the project's own checks, wrote the goals, and
ended the sign-off runs as the main runs did; the clone has no lock to
compare with, so the lock check was not applicable there:

.. code-block:: text

   SIGNOFF PASS dmr_plane: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF OPEN dmr_top (not signed off): 31 passed; open: goals; not applicable: lock, frozen

Its top-level figures equal the whole run's (setup +0.042 ns, hold
+0.023 ns, 180.08 mW, hold share 1.08%). CI's script (``.ci/run``), now with
the hold share script's bad cases, ran on a clean clone of commit
``eb63f54`` with no home folder set: 18 of 18 steps passed in 18 minutes.

Known limits
~~~~~~~~~~~~

The limits of release 1.2 below hold for release 1.3 as well, except for its
hold share, which is now 1.08%. In addition:

* The top level's setup slack, +0.042 ns at sign-off and +0.020 ns with the
  floating fill grounded, lies on the map parser's path, which runs through
  weak cells on long wires and moved by up to 0.12 ns between trial layouts
  that differed only in hold cells.
* Flat timing keeps +0.003 ns of hold on the pixel inputs. It counts their
  budget from the mean arrival of all core registers, the partitions'
  included, while the top level's stages and sign-off count it from the top
  level's registers alone.
* The hand-off check fails one of its 24 items: the top level's plain
  shift-mode SDC at the slow corner reads +1.0416 ns of setup in OpenSTA,
  as sign-off does, against the flow's +1.0385 ns, 0.1 ps over the check's
  3 ps tolerance (a crossing from the ring to the core domain).

Release 1.2
-----------

Release 1.2 is commit ``8bd0839``, the commit whose layouts every run below
read. The commits after it add documents and run records only. Its RTL is
that of releases 1.0 and 1.1 (frozen at commit ``b7fcce2``), and its
testbench equals the locked one. The layouts differ from release 1.1's by
the fill beside the clock trees and the guarded nets, the band branch's
sizes, and the repairs that followed; the floorplan, placement and clock
tree steps are unchanged. The causes, the measurements behind each choice
and the figures before and after are in ``runs/2026-12-22-release-1.2.rst``.

What changed
~~~~~~~~~~~~

* Each level keeps its fill from its own core clock tree, by layer: none
  beyond the kit's spacing on Metal2, 0.5 um on Metal3, 2 um on Metal1,
  Metal4 and Metal5, the distances that the density rules of both levels
  allow (``doc/plan.rst``, "Metal fill"). The H-tree keeps 4 um, and 12 um
  on TopMetal1 and TopMetal2.
* The ECO lists the long nets (300 um or more) of the paths with less than
  0.6 ns of setup slack, and the fill keeps the same distances from them. The
  ECO repairs setup with the common 0.1 ns; release 1.1's extra 0.15 ns is
  gone.
* The ECO sizes the band branch's second and tap buffers on the routed
  parasitics and the partitions' final views.
* The fill stage checks that no fill lies closer than those distances
  (``make fill-clock-test`` sees it fail on a bad case).
* The release's goals stand in the sign-off configurations
  (``signoff/NAME.goals.toml``, written by ``make goals``).

Sign-off
~~~~~~~~

The partition passes its whole sign-off run and its release run. The top
level, with the partition as a hardened block, passes every check but the
goals check, where the hold share stands open in ``tb/pending``; its whole
run therefore ends open and its release run, which allows nothing open,
fails on that item alone. Every run read the layouts of the release commit
(``runs/2026-12-22-release-1.2.rst``):

.. code-block:: text

   signoff run signoff/dmr_plane.toml --record -j 6
   SIGNOFF PASS dmr_plane: 30 passed; not applicable: frozen, levels, faults, record
   signoff run signoff/dmr_plane.toml --release -j 6 --out build/signoff_release/dmr_plane
   SIGNOFF PASS dmr_plane: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/dmr_top.toml --record -j 6
   SIGNOFF OPEN dmr_top (not signed off): 31 passed; open: goals; not applicable: frozen, record
   signoff run signoff/dmr_top.toml --release -j 6 --out build/signoff_release/dmr_top
   SIGNOFF FAIL dmr_top (not signed off): 32 passed; failed: goals; not applicable: frozen

The failing item is ``hold_buffer_share_pct: 1.72 (at most 1)``. The DRC of
each run includes the kit's density deck (``[decks] density``).

Figures
~~~~~~~

=========================================  ============================  ============================
figure                                     partition                     top level
=========================================  ============================  ============================
setup slack, sign-off (slow)               +0.352 ns                     +0.080 ns
hold slack, sign-off (fast)                +0.118 ns                     +0.109 ns
setup / hold, floating fill grounded       +0.329 / +0.120 ns            +0.070 / +0.104 ns
static IR drop                             0.066%                        0.181%
power, workload                            37.92 mW                      180.40 mW (whole block)
latest register clock arrival, slow        1.394 ns (unfilled 1.368)     -
tap spread, slow / typ / fast              -                             3 / 1 / 3 ps
insertion delay and skew, slow (flat)      -                             1.900 to 2.184 ns, 0.284 ns
hold cells, share of cell area             0.43%                         1.72% (goal 1.0%, open)
density, lowest metal layer                Metal2 37.35%                 Metal2 35.86%
=========================================  ============================  ============================

Known limits
~~~~~~~~~~~~

The limits of release 1.1 below hold for release 1.2 as well, except that
the floating fill's bound is now +0.070 ns of setup at the top level
(``make fill-timing``). In addition:

* The top level's hold cells take 1.72% of its cell area, against this
  release's goal of 1.0%; the specification's limit of 2% was given as met.
  That figure left out the delay cells that hold repair put in the place of
  port buffers: counted in full, as release 1.3 counts them, they took
  3.51%, over the limit. The
  routed repair pads the partitions' inputs, the pixel output ports and the
  FIFO memories' inputs. One, three or four band delay buffers, and hold
  cells larger than the two smallest buffers, were tried and did worse.
* Metal2 keeps only the kit's spacing from the partition's clock wires,
  since a wider keep-out would take the top level under the kit's 35%
  Metal2 density; the fill adds 26 ps to the partition's latest register
  clock arrival.

Reproduction
~~~~~~~~~~~~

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


Release 1.1
-----------

Release 1.1 is commit ``7a1a5c5``, the commit whose layouts every run below
read. The commits after it add documents and run records only. Release 1.2
replaces it.

What it holds
~~~~~~~~~~~~~

=====================================  ==================================================================
item                                   where
=====================================  ==================================================================
RTL, frozen at commit ``b7fcce2``      ``rtl/``, with the build configuration in
                                       ``rtl/common/dmr_config_pkg.sv`` (``LANES`` = 2)
specification                          ``doc/plan.rst``, ``doc/interface.rst``, ``doc/design_review.rst``
testbench and reference model          ``tb/``, ``model/``, generated cases in ``tests/cases/``
layout flow, both levels               ``flow/``, ``constraints/``, ``scripts/``, driven by ``make``,
                                       with the fill stage in ``flow/LEVEL/fill.tcl``
sign-off configuration                 ``signoff/``, with the specification's limits
hand-off views                         ``make handoff`` (``doc/integration.rst`` lists each view)
partition budgets                      ``doc/budgets.rst``
run records                            ``runs/``, with the sign-off figures in ``runs/signoff.csv``
=====================================  ==================================================================

The partition ``dmr_plane`` is 2,216.16 x 634.02 um with four 256 x 64 banks,
and the top level ``dmr_top`` is 2,345.28 x 2,823.66 um (6.62 mm2) with the
four partitions, two 256 x 32 FIFO memories and the H-tree. Both arrive
filled. Metal1 to Metal5 and the top level's TopMetal2 carry fill tied to
the supplies, which the extraction counts, and TopMetal1, the partitions'
TopMetal2 and Activ carry floating fill (``runs/2026-12-22-fill.rst``). The
RTL is that of release 1.0, and the layouts differ from it by the fill, the
top level's TopMetal2 strap pitch (108.99 um in place of 54.495 um), and the
ECO's and routed repair's changes that followed.

Sign-off
~~~~~~~~

Both levels pass their whole sign-off runs and their release runs, which
compare every main figure with ``runs/signoff.csv`` and allow nothing open.
The partition's runs read the layouts of commit ``aed3b97``, which are those
of the release commit byte for byte, and the top level's runs read the
release commit:

.. code-block:: text

   signoff run signoff/dmr_plane.toml --record -j 5
   SIGNOFF PASS dmr_plane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   signoff run signoff/dmr_plane.toml --release -j 5 --out build/signoff_release/dmr_plane
   SIGNOFF PASS dmr_plane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff run signoff/dmr_top.toml --record -j 5
   SIGNOFF PASS dmr_top: 31 passed; not applicable: frozen, rebuilt, record
   signoff run signoff/dmr_top.toml --release -j 5 --out build/signoff_release/dmr_top
   SIGNOFF PASS dmr_top: 32 passed; not applicable: frozen, rebuilt

The DRC of each run includes the kit's density deck (``[decks] density``).

Figures
~~~~~~~

=========================================  ============================  ============================
figure                                     partition                     top level
=========================================  ============================  ============================
setup slack, sign-off (slow)               +0.325 ns                          +0.180 ns
hold slack, sign-off (fast)                +0.120 ns                          +0.112 ns
setup slack with the floating fill         +0.306 ns                     +0.151 ns
grounded (``make fill-timing``)
static IR drop                             0.065%                         0.190%
power, workload                            38.07 mW                      181.1 mW (whole block)
density, lowest metal layer                Metal2 37.36%                 Metal2 36.05%
Activ density                              36.32%                        36.07%
hold buffers, share of cell area           0.43%                         1.75%
=========================================  ============================  ============================

The hold share of this release left out the delay cells that hold repair
put in the place of port buffers; counted in full, as release 1.3 counts
them, the top level took 3.02% and the partition 0.63%.

Flat timing across both levels leaves +0.179 ns of setup and +0.100 ns of
hold. The five taps of the H-tree lie within 25 ps of each other at the slow
corner, the insertion delay runs from 1.965 to 2.289 ns, and the skew across
the core domain is 0.324 ns (``runs/clock-arrivals.rst``). Both final
netlists are proved equal to the RTL, every scan chain shifts, no control
output is unknown after reset, and the strict antenna deck finds no
violation in the merged top GDS.

Known risks
~~~~~~~~~~~

The pixel interface leaves +0.646 ns of setup at its worst input and
+1.065 ns at its worst output in flat timing, at the slow corner with 5% OCV
on the whole clock path and no credit for the shared trunk. At the lanes'
bank ports a writer beat waits at most 4 cycles and the writer buffer holds
at most 7 of its 8 beats (``runs/2026-12-21-bank-contention.rst``). The map
stream is taken at its full rate until the lane buffers first fill, which the
testbench checks at the ports (``doc/interface.rst``, "Map ingress rate").

Known limits
~~~~~~~~~~~~

* The signed-off build serves 2,560 x 1,440 at 60 Hz. A line of 3,840 pixels
  passes at half rate. The four-lane build (``LANES`` = 4), which serves 4K60,
  is simulated by ``make bench-four`` and not laid out or signed off.
* A beat that comes sooner than every second cycle is an overrun. Its line's
  later output is not specified, and ``STATUS`` bit 2 and ``pix_underflow``
  are set.
* The extraction does not see the floating fill. A copy with it drawn as
  grounded metal takes at most 0.033 ns more setup slack than the signed-off
  figures show, and its coupling between signal wires is not extracted.
* The partition is lower than an 800 um density window, so the kit's window
  rules have nothing to judge at that level. The top level's windows pass.
* The kit's own antenna deck was not run. A stricter copy found no violation
  in the merged top GDS.
* The sign-off command's RTL comparison of the partition rests 66 of its
  5,495 registers' next states on random cycles. Equivalence of both final
  netlists is proved by ``make equivalence`` with ``scan_en`` held at 0.
* Four mutants survive the testbench. Three are in the partition
  (``plane_lane.sv:319``, which no port stimulus reaches;
  ``plane_lane_list.sv:112``, aimed at by the ``abort`` run but not reached;
  ``plane_lane_fetch.sv:209``, which the ingress check at the ports cannot
  see), and one is in the top level's draw (``plane_lane_fetch.sv:165``)
  (``runs/2026-12-22-mutants.rst``, ``runs/2026-12-21-two-lane-signoff.rst``).

Reproduction
~~~~~~~~~~~~

``make signoff`` ran on a clean clone of commit ``7a1a5c5`` with an empty
home folder and its own build folder, in 105 minutes beside other runs. It
rebuilt both levels from the RTL, whose filled DEFs and netlists matched the
main build byte for byte, passed the project's own checks (four-state, scan
shift, flat timing, hold share, tap arrivals, memory paths and the strict
antenna deck) and ended both sign-off runs in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS dmr_plane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dmr_top: 32 passed; not applicable: frozen, rebuilt

=====================  ==============================  ==============================
figure                 README (whole runs)             clean checkout
=====================  ==============================  ==============================
setup slack            partition +0.325, top +0.180    partition +0.325, top +0.180
hold slack             partition +0.120, top +0.112    partition +0.120, top +0.112
power                  38.07 mW, 181.13 mW             38.07 mW, 181.13 mW
die area               6,622,273 um2                   6,622,273 um2
=====================  ==============================  ==============================

A first run, on commit ``aed3b97``, was stopped once the top level's
sign-off runs of that commit had failed on slew.

Release 1.0
-----------

Release 1.0 is commit ``d9e0697``. It is the same RTL without fill, and its
whole sign-off runs (commits ``70597af`` and ``41e7809``) and release runs
(commits ``126b077`` and ``2ee04c7``) ended in SIGNOFF PASS before the
specification's limits asked for the kit's density rules
(``runs/2026-12-21-two-lane-signoff.rst``). Its main figures were a setup slack
of +0.468 ns and +0.221 ns and a hold slack of +0.102 ns and +0.111 ns at
the partition and the top level. You can still build it with ``make`` from
its commit. Its sign-off configuration now fails the lock check, because the
locked limits hold ``[decks] density`` since then, and its layouts carry no
fill, so they fail the density rules as this release's layouts do before
their fill (``make density-before``).

Whole sign-off runs at two lanes
================================

Both levels of the two-lane layouts (flow of commit ``d1e8fe2``, built by
``make`` from the committed files) were signed off with whole runs of the
sign-off command, the partition first:

.. code-block:: text

   signoff run signoff/dmr_plane.toml --record -j 8 --out build/signoff/dmr_plane
   signoff run signoff/dmr_top.toml --record -j 8 --out build/signoff/dmr_top

The partition ran at commit ``70597af`` (49 minutes) and the top level at
commit ``41e7809`` (24 minutes). The two commits differ in documents and in
the top level's ``power.sources``, which the top's run reads, and in no input
of the partition's run. Both end in SIGNOFF PASS, and their figures are
recorded in ``runs/signoff.csv``.

::

   SIGNOFF PASS dmr_plane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dmr_top: 31 passed; not applicable: frozen, rebuilt, record

=====================================  ======================  ======================
figure                                 ``dmr_plane``           ``dmr_top``
=====================================  ======================  ======================
setup slack, ``func``, slow            +0.468 ns               +0.221 ns
hold slack, fast                       +0.102 ns               +0.111 ns
setup slack, ``shift``, slow           +4.906 ns               +0.921 ns
static IR drop                         0.111% (limit 1.5%)     0.207% (limit 1.0%)
power, workload                        37.4 mW                 178.0 mW
mutants caught, all / control          29 of 30, 18 of 20      29 of 30, 20 of 20
coverage, lines / branches             99.6% / 99.6%           99.8% / 99.6%
die area                               1,405,090 um2           6,622,273 um2
router and DRC violations              0                       0
bench ``line_cycles``, ``latency``     1,280, 14               1,280, 14
=====================================  ======================  ======================

The top level's goals hold: ``die_area_um2`` at 6,622,273 against at most
7,000,000, ``bench_line_cycles`` at 1,280 against at most 1,280 and
``bench_latency_cycles`` at 14 against at most 14. Its two planted faults,
the half-rate lane and the half-rate parser, each fail the bench. The IR
check fed the top level's supply at the 206 feed points of
``power.sources``, both ends of every TopMetal2 strap, and the partition over
its TopMetal1 pins.

Survivors
---------

The partition's draw leaves three mutants alive:

* ``plane_lane.sv:319``, bit 2 of a symbol FIFO entry's segment field. Every
  flush resets the FIFO's pointers and every segment gives 1,280 or 1,920
  codes, multiples of 8, so a segment's first code always lands in slot 0
  and that field of a later slot is never read at a line start. No port
  stimulus reaches it.
* ``plane_lane_list.sv:112``, the cut of lane 1's open segment taken a cycle
  late. It is lost only when a writer beat of the same plane is loaded behind
  the abort while the lane's prefetch takes a four-word burst. No run aims at
  that alignment.
* ``plane_lane_fetch.sv:209``, a bank read whose data is dropped. Its only
  effect is to hold one writer beat back a cycle, which the ports show only
  in ``map_tready``'s timing, which the specification leaves free.

The top level's draw leaves one, ``plane_lane_fetch.sv:165`` (the segment-end
flag one word behind the writer). At that position the next fill slot is
empty, so no code that crosses into the next word can fire, and the flag
decides only such codes. An instrumented copy compared the flag of the
original and the mutant at every decode step of the 12 runs, and they never
differed where a code fired.

Not run: the kit's own antenna deck, metal density and fill (the DRC notes
``density was not checked``).

Release runs
------------

With the figures recorded, both levels were run again with the release bars,
which compare every main figure with ``runs/signoff.csv`` and allow nothing
open: the partition at commit ``126b077`` (20 minutes) and the top level at
commit ``2ee04c7`` (19 minutes), on the same layouts.

::

   SIGNOFF PASS dmr_plane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dmr_top: 32 passed; not applicable: frozen, rebuilt

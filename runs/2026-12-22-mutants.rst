Two surviving mutants and the map ingress rate
==============================================

Two control mutants of the partition survived the whole sign-off runs of
release 1.0. This record gives the runs aimed at them and the figures
measured, on the frozen RTL of commit ``b7fcce2``. Neither is killed. The
design and the mutant draw are unchanged.

``plane_lane_list.sv:112``
--------------------------

The mutant inverts ``take`` in ``take & wr_abort``, so that the cut of lane 1's
open segment is taken a cycle late. The cut is lost only if the writer buffer
holds another beat of the same plane in the cycle that the abort leaves it.
Because the next record's header takes 3 cycles, at least 3 beats must be
queued ahead of the abort for that to happen.

The new run ``abort`` aims at it. It starts with the lines of ``late`` and
then sends 14 records that are cut in plane W lane 1, six words into the
segment, by the next record's header. Each cut record is sent a beat earlier
before a line start than the one before, so that the aborts meet the lanes'
prefetch restart at 2 to 24 cycles after that line start. It takes the place
of ``late`` in ``design.json``, because the design check allows 12 runs, and
it repeats ``late``'s lines byte for byte. The bench's total rose from 31.4 s
to 32.9 s of its 40 s budget.

=====================================  ===============================
run                                    verdict on the mutant
=====================================  ===============================
``abort``, ``faults``, ``late``        pass (not caught)
``signoff run --only bench,mutants``   29 of 30 and 18 of 20, 97 survives
=====================================  ===============================

A probe (not kept) traced every lane 1 abort: 5 in ``faults``, 1 in
``reset_map``, 14 in ``abort`` and 31 in two trial sweeps. The writer buffer
was empty at every one, and lane 1's writer never waited more than 2 cycles in
a row. The map comes in at about 4 words in 5 cycles, so the queue drains
before the abort arrives. To reach the mutant, a run must hold the map far
ahead of the parser, so that the parser sends a word every cycle while lane
1's prefetch takes a four-word burst, without stalling lane 0 of the same
plane. No such run was built. The mutant stays listed as a survivor.

``plane_lane_fetch.sv:209``
---------------------------

The mutant sends a body read to the bank even when its data is dropped, which
holds a writer beat back a cycle. ``doc/interface.rst`` now derives the map
ingress rate, in its section "Map ingress rate". Writer contention alone never fills the map
FIFO, so ``map_tready`` stays high until the lane buffers first fill. The
testbench checks this at the ports in every run. A hold of ``map_tready``
before the lanes fill fails the run, so the bound is 0 cycles.

======================================================  ==========  ============
figure, every run                                       RTL         mutant 101
======================================================  ==========  ============
cycles of ``map_tready`` low, before the lanes fill     0           0
runs passing                                            12 of 12    12 of 12
======================================================  ==========  ============

The mutant still survives, by hand and in ``signoff run --only
bench,mutants``. A one-cycle delay to a writer beat cannot fill a 256-word
FIFO, so no bound at the ports reaches it. After the lanes fill, the holds
of the workload run last 280 to 549 cycles, set by the line time. These were
measured on the RTL only.

The check is seen to fail: ``tests/cases/map_hold_fault.patch`` makes the
FIFO refuse one word in 512, and the workload run then fails with 13 errors
such as "map_tready held a word for 1 cycles after 80 words".

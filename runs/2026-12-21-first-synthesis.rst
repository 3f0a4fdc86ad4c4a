First synthesis against the estimates
=====================================

The first full-size synthesis of both levels, at the slow corner with the
6.45 ns core clock, counted the cells below. The counts include the macros
and the clock gates, and are taken from the synthesis log of each level.

==============  ========  ==========  =========  =========================================
level           estimate  synthesis   registers  largest parts
==============  ========  ==========  =========  =========================================
``dmr_plane``   29,000    47,925      7,470      four lanes 25,500, four correction paths
                                                 14,100, plane registers 7,200
``dmr_top``     17,000    8,803       2,669      map ingress 6,600 (side array 2,700)
==============  ========  ==========  =========  =========================================

The partition is 65% over its estimate. Most of the excess sits in
registers that the specification asks for: 1,537 table bits in the plane
registers, which also need a load enable each because one clock gate serves
each register group, and about 1,050 flip-flops in each lane (a four-word
prefetch ring and the next segment's first two words, so that a segment
switch loses no cycle, the eight-entry segment list and the symbol FIFO). The
partition is within the limit of 58,000 cells, and the function was not cut
to meet the estimate. The top's own logic is half its estimate, because the
pixel path and the ring node are mostly register stages.

At 62% utilization the partition's cells need a 2,100 x 887 um outline
instead of the planned 2,100 x 600 um, which makes the die about
2,350 x 3,900 um (9.2 mm2) against the 7 mm2 allowed. That miss is listed in
``signoff/pending`` with this cause. Planned sizes are corrected to the
measured ones in the plan (doc/plan.rst), and the outline is derived again at RTL
freeze.

Synthesis at two lanes
======================

The RTL of commit ``81b45a2`` was synthesized at the slow corner with the
6.45 ns core clock, once at ``LANES`` = 2 (the build that is laid out) and
once at ``LANES`` = 4 (the derivative, synthesized only for this count).
The counts include the macros and the clock gates and come from each
synthesis log (``FLOW-040``).

==============  ========  =====  ==========  =========  ======================
level           estimate  lanes  synthesis   registers  cell area incl. macros
==============  ========  =====  ==========  =========  ======================
``dmr_plane``   29,000    4      48,074      7,517      1,112,286 um2
``dmr_plane``   29,000    2      29,325      5,521      859,814 um2
``dmr_top``     17,000    4      9,708       2,888      -
``dmr_top``     17,000    2      8,947       2,763      -
==============  ========  =====  ==========  =========  ======================

For comparison, the first synthesis of the four-lane RTL (commit ``0058193``)
counted 47,925 cells and 7,470 registers in the partition. The revision adds
about 150 cells at four lanes (the segment width, the header checks and the
overrun flag).

At two lanes the partition is 1% over the 29,000-cell estimate, so the
planned size stands. Halving the lanes and the correction paths saved 18,750
cells. The registers fell less than the cells, by 2,000, because the plane
registers (about 1,540 flip-flops) are the same at either lane count, and
because two correction paths cannot carry the four pixels of every cycle: the
grays of each beat wait in a 340-bit delay line beside the paths, so that the
output is uncorrected and exact on cycles that carry no beat, as the
specification asks.

The synthesis estimate of the layout meets the clock with 0.08 ns to spare in
the partition and 0.07 ns in the top. The partition's worst path is the band
step's multiply in a correction path. The decode loop is not among the worst
paths.

The outline then follows the placed cell area at 62% of the rows and 3.5 to 1.
A first trial at 2,188.8 x 626.46 um placed at 64.9%, one at
2,234.4 x 637.8 um at 61.0%, and 2,216.16 x 634.02 um at 62.5%, which is kept
(flow of commit ``a34465e``). The die is then 2,363.52 x 2,827.44 um, 6.68 mm2.

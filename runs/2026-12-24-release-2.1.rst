Release 2.1: ring reset, line recovery and the routed slack gate
=================================================================

Release 2.1 mends three faults of release 2.0: a ring reset in the core
cycles after a write's byte 5 lost or split the write, lines after a lost,
damaged or late map record lost their correction, and CI never failed on
negative routed slack. The RTL and testbench changes are patches in
``eco/`` on the frozen sources (``eco/series``), and both levels are laid
out again from the patched RTL by the release's own flow, since the mends
change every decoder lane of every partition and the ring crossing of the
top level, which has no ECO flow of its own. The whole flow of both levels
takes under four minutes at 8 threads.

Steps and what each decided
---------------------------

Each step ran ``make`` on the sources of that step and was judged on the
routed slack of both levels, the floorplan check and, where named, the
project's own checks.

===  ================================================  ==========================================
try  change                                            result
===  ================================================  ==========================================
1    release 2.0's RTL through the whole flow          partition +0.431 / +0.140 ns, top +0.387 /
                                                       +0.026 ns; band utilization 60.6%, under
                                                       the floor of 61%
2    ring handshake mend                               top +0.121 / +0.014 ns, band 61.7%;
                                                       crossings pass with the new waiver
3    line recovery, first rules (per-entry search      1,415 cells more, partition utilization
     of the list)                                      64.0% (ceiling 63%), setup +0.183 ns;
                                                       ``ring``, ``faults``, ``abort`` and
                                                       ``credits`` failed: a lane restarted at a
                                                       segment already used
4    restart point, windows ending at line 0,          71 cells more in synthesis; partition
     compares registered one entry a cycle             +0.312 / +0.125 ns at 62.4%
5    a segment behind a line 0 that carries the next   partition +0.093 / +0.130 ns at 62.3%; top
     line's index                                      hold cells 2.19% (limit 2%)
6    the tree step leaves the partitions' outputs      top hold cells 0.90%; flat hold -0.020 ns
     to the ECO                                        on the pixel inputs
7    pixel inputs held 0.03 ns past the ECO's margin   flat hold +0.005 ns, top hold cells 1.22%,
                                                       tap spread 20 / 13 / 10 ps
8    trunk and band branch at twice TopMetal1's        tap spread 6 / 7 / 5 ps; pixel margin 0,
     spacing from signals                              0.003, 0.005, 0.01 and 0.03 ns gave flat
                                                       hold -0.001, +0.006, +0.006, +0.025 and
                                                       +0.025 ns and hold cells 0.97%, 1.02%,
                                                       1.03%, 1.06% and 1.24%
9    partition fill 0.5 um from the tree on Metal2     clock fill delay 30 ps against 32; Metal2
     and 1.0 um on Metal3                              fill 35.5% of the free area; not taken
===  ================================================  ==========================================

Try 3 searched the eight list entries in one cycle for the next line's
index, the line 0 segment and every later index. Besides its area, its
rules let a lane restart at a segment that a line had already started on,
so a frame started in mid-line, or a short line, made later frames correct
from the previous frame's record. Try 4 keeps a restart point behind every
used segment and compares one entry a cycle into registers, and try 5 adds
the look behind a line 0 segment for a damaged index 0. The rules are in
:doc:`../doc/interface` (Line start).

After try 5 the top level's tree step padded the partitions' outputs into
the band's registers. On the tree's estimated wires the band's leaves came
0.17 ns later than they route:

.. code-block:: text

   tree step, estimated    1.093 ^ g_boundary[0].u_boundary.corrected[10]$_DFF_PP0_/CLK   slack 0.149
   routed, with its pad    0.924 ^ g_boundary[0].u_boundary.corrected[10]$_DFF_PP0_/CLK   slack 0.476

Of the 390 hold cells, 270 were on such paths, which met hold by 0.35 ns
without them once routed, so the tree step now leaves them to the ECO as it
leaves the ports.

The taps of W and R came 15 ps after those of G and B in try 7, on a
symmetric trunk with equal routes. The low half of the trunk carried 37 fF
of coupling against the high half's 26 fF, from signals beside it on
TopMetal1, and its buffer was 9 ps slower:

.. code-block:: text

   0.201    0.573 ^ clock_trunk_low/X (sg13g2_buf_16)
   0.192    0.564 ^ clock_trunk_high/X (sg13g2_buf_16)

With twice the spacing on the trunk and on the band branch, which is held
to TopMetal1 to stay as fast as the trunk, the spread fell to 6 ps.

The fill trial of try 9 kept the partition's fill farther from its clock
tree on Metal2 and Metal3 and moved the latest register arrival by 2 ps,
to 30 ps after the unfilled layout, but left Metal2 fill at 35.5% of the
free area, against the 35% that the kit's density rule asks of each
window. It was not taken, and the goal of 30 ps stays missed at 32 ps.

Sign-off
--------

=======================================  ==================  ==================
figure                                   release 2.0         release 2.1
=======================================  ==================  ==================
partition cells, synthesis               29,506              29,557
partition setup / hold, sign-off         +0.429 / +0.115     +0.094 / +0.131
partition power, workload                37.93 mW            38.345 mW
partition clock fill delay               28 ps               32 ps
top setup / hold, sign-off               +0.069 / +0.024     +0.039 / +0.023
top power, workload                      180.05 mW           181.72 mW
top hold cells                           0.76%               1.03%
tap spread, slow / typ / fast            3 / 1 / 3 ps        6 / 7 / 5 ps
flat setup / hold                        +0.066 / +0.003     +0.038 / +0.006
IR drop, partition / top                 0.066% / 0.187%     0.066% / 0.198%
mutants, partition all / control         29/30, 18/20        29/30, 18/20
mutants, top all / control               -                   30/30, 19/20
hand-off check                           23 of 24            24 of 24
=======================================  ==================  ==================

Release 2.0's figures are those of its ECO layouts (``dd102bd``).

.. code-block:: text

   SIGNOFF FAIL dmr_plane (not signed off): 29 passed; failed: goals
   FAIL  goals        2 of 4 items passed
           fail clock_fill_delay_ps: 32 (at most 30)
           fail power_mw: 38.345 (at most 38.07)
   SIGNOFF FAIL dmr_top (not signed off): 29 passed; failed: levels, goals, faults
   FAIL  goals        8 of 10 items passed
           fail hold_buffer_share_pct: 1.03 (at most 1)
           fail power_mw: 181.72 (at most 181.13)

The top level's whole run also failed its two planted faults, which did
not run: the lane fault's patch no longer applied under the line-recovery
patch, and sign-off refused a second, empty pending list in ``tb/``. Both
are mended (``4a4353f``) and the release runs below include the faults.

The release runs on the same layouts end in SIGNOFF FAIL with 30 passed
(partition, goals) and 31 passed (top level, goals and the partition's
report); the top level's two planted faults pass there.

Mutant survivors: in the partition, ``take`` inverted in the cut of
``plane_lane_list.sv`` and ``drop_body`` stuck at 0 in the fetch are the two
that survive since release 1.0 (``runs/2026-12-22-mutants.rst``), and bit 5
of ``choice_next`` stuck at 0 in the list's compare of indices above the
line is new. The top level's draw leaves the list's ``zero_skip`` branch
stuck at 0 alive.

Two recovery frames were then added for the two new survivors: a late
record of line 33 after 32 short lines without records (line 34's index has
bit 5 set), and a stray index-1 record ahead of a frame whose line 1 record
comes late. Each mutant, written by hand into every lane, fails ``overrun``
and ``four`` on them. In the sign-off command's draw the first is now caught
(partition 30 of 30 and 18 of 20), but the top level's, drawn in plane B's
lane 0 alone, still survives (30 of 30 and 19 of 20): the hand-written
mutant was not the one that the command draws, and no frame that kills it
was found.

Not run or not checked: a clean checkout's ``make signoff``; the four-lane
build's layout; the floating fill's coupling between signal wires beyond
its grounded copy. Views were not compared with release 2.0's, since every
stage was run again.

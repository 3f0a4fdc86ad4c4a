Release 2.4: frames owed after a map stream that stops across whole frames
==========================================================================

Release 2.3's lanes counted the frames of the map stream that they owed
(Line start, ``doc/interface.rst``) so that a frame start that was not
corrected added a frame only while no segment had arrived since the frame
start before, and the count stopped at three. A map stream that stopped for
about a frame or more and started again at its full rate, with the records of
every frame since the stop in order, left the lanes correcting every later
frame from the records of the frame before: held records of an earlier frame
that arrived during a frame set the count back to one while the lane still
waited for the current frame's first segment.

The mend
--------

``eco/frame_owed_rtl.patch`` (``plane_lane_list.sv``): a frame start that is
not corrected adds a frame to what an aligned lane still owes, whatever
segments have arrived meanwhile, and the count is 8 bits wide and stops at
255. The flag of arrivals within a frame is gone. Each segment that begins a
frame and arrives while the lane waits still takes one frame off, and a
waiting lane takes no first word in the cycle of a line start, so the two
never meet in one cycle. Segments are listed only while the lane owes one
frame at most, so the pick that clears the count on a listed segment that
begins a frame is unchanged. The model (``eco/frame_owed_model.patch``)
follows: ``MAX_OWED`` is 255 and the flag is gone. Its own tests change in
two places that held release 2.3's behaviour (a dropped late segment no
longer keeps the lane at one frame owed; four frames owed are followed) and
gain two tests of the bound (255 frames owed are followed, a stop of 256
leaves the lane a frame behind). The cases that the model makes for the
other runs come out byte for byte as before.

Tests
-----

``model/gen_cases.py`` adds map stops across whole frames, in frames of six
lines with about 200 idle cycles between lines (the gap that keeps each line
start at the same point of the stream's segments) and 4,000 between frames.
The map runs ahead of the pixels through a frame and stops before its last
record; the frames with no record have short lines; the stream starts again
at its full rate 120 cycles after the first beat of a given line of the next
frame, with every record since the stop in order, while the pixels keep their
own timing until a record comes in time for its own line; the lines of the
rest of that frame and of the frame after wait for their records. Each frame
has codes of its own (the frames before the restart share one set), and the
generator fails unless every corrected line is corrected from its own
frame's record and the frame after is corrected in every lane. The bench
checks the frames that pass unheld together with the held frame before them
(``eco/frame_owed_tb.patch``).

==============  =====  ==========  ============  ==========================================
run             lanes  frames      restart in    lines corrected, integer mean of the
                       stopped     line          lanes, from the stop's frame to the
                                                 frame after
==============  =====  ==========  ============  ==========================================
``overrun``     2      2           3             5, 0, 0, 0, 1, 3
``overrun``     2      3           0             5, 0, 0, 0, 0, 2, 3
``four_stall``  4      1           4             5, 0, 0, 0, 3, 3
``four_stall``  4      2           3             5, 0, 0, 0, 0, 0, 6, 3
``four_stall``  4      3           0             5, 0, 0, 0, 0, 0, 0, 0, 6, 3
``four_stall``  4      5           2             5, 0 (11 frames), 6, 3
==============  =====  ==========  ============  ==========================================

The stream at four lanes sends a record in about 900 core cycles against a
line of 1,160, so it takes several frames to catch up after a long stop; at
two lanes it takes one or two.

With every patch of ``eco/series`` but ``eco/frame_owed_rtl.patch`` (that is,
release 2.3's RTL with the new tests), both runs fail: ``overrun`` corrects
frame 27 lines 1 to 3 in lanes 5 to 7 (planes G and B) from the previous
frame's records, where the model expects them uncorrected, and ``four_stall``
does the same in frame 4 from line 2 on and in frame 5; both then end at the
watchdog. With the whole series ``make bench`` passes its twelve runs, and
``make bench-four`` passes ``four`` and ``four_stall`` (``overrun`` took 15.7 s
and ``four_stall`` 19.5 s alone on this machine). Sign-off's bench, run alone
with ``--only bench`` before the layouts, took 30.3 s of RTL simulation for its
twelve runs (``rtl_simulation_s``), against the 40 s allowed.

Layout
------

``make`` lays both levels out again from the patched RTL in about four and a
half minutes. The partition met timing as before. The top level's fill then
took its setup slack from +0.225 ns after the ECO to -0.124 ns, on the path
from the map FIFO's read pointer to its flag registers: 20 nets, none of
300 um, each slowed by 5 to 18% more capacitance, 0.38 ns in all, with the
clock's own change cancelling. The fill guard covers only nets of 300 um or
more, and the path met by +0.062 ns in release 2.3. The top level's ECO now
repairs setup to 0.45 ns (56 cells resized, none added), after which the
filled top level meets setup by +0.162 ns. Flat hold timing then read
0.000 ns at the pixel inputs, whose reference is the mean arrival of every
core register, the partitions' included; holding the pixel inputs 0.01 ns
past the ECO's margin, in place of 0.005 ns, gave +0.007 ns and setup
+0.198 ns. The layouts of commit ``3aaa1d4`` are the release's.

Sign-off
--------

Whole runs (``--record``) on the layouts of ``3aaa1d4``: ``dmr_plane``
SIGNOFF PASS, 30 passed (power 32.24 mW, setup +0.462, hold +0.124 ns, IR
drop 0.047%, mutants 30/30 and 17/20, clock fill delay 5 ps); ``dmr_top``
SIGNOFF PASS, 32 passed (power 157.11 mW, setup +0.199, hold +0.019 ns, IR
drop 0.173%, mutants 30/30 and 19/20, hold cells 0.90%, tap spread 5, 3 and
2 ps). Release runs (``--release``): ``dmr_plane`` SIGNOFF PASS, 31 passed;
``dmr_top`` SIGNOFF PASS, 33 passed. Sign-off's bench took 31.5 s of RTL simulation for
its twelve runs (``rtl_simulation_s``), against the 40 s allowed.

The partition's first whole run on these layouts also passed, but read the
goals file of release 2.3, which had not yet been written again from
``make goals``, and recorded its goal figures; the run was made again with
the new file, and its figures are the ones recorded.

The partition's surviving control mutants are release 2.3's (97, 100 and
103). In the top level's draw 92 survives (``plane_lane_list.sv`` line 282,
the clearing of ``next_found`` at a skipped line 0 segment); the draw's 96
is now another mutant, which ``reset_map`` catches, and 95 was set aside by
sign-off's rule and drawn again.

The verdicts::

    SIGNOFF PASS dmr_plane: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dmr_top: 32 passed; not applicable: frozen, record
    SIGNOFF PASS dmr_plane: 31 passed; not applicable: frozen, levels, faults
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS dmr_top: 33 passed; not applicable: frozen

Own checks on the same layouts, all passed: ``make scripts`` (four-state;
scan shift, chains of 1,415 and 1,416 in the partitions and 993, 994, 629 and
149 in the top level; flat timing +0.198 / +0.007 ns, insertion 1.982 to
2.142 ns, skew 0.160 ns; hold share 0.95% and 0.90%; tap report; memory
paths +0.476 ns worst; the strict and the kit's antenna decks, 0 violations
on the top level's GDS; 51 minutes in all), ``make density`` (lowest metal
Metal2, 38.03% and 36.38%), ``make equivalence`` (both levels proved),
``make handoff-check`` (24 of 24) and ``make goals``. CI's script on a clean
clone of ``de122d4`` passed its 20 steps in 20.5 minutes, and the filled DEFs
that it built for both levels equal the signed-off ones byte for byte.
``signoff/pending`` is empty.

diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 977461e..6d09450 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -2,7 +2,9 @@ Testbench cases
 ===============
 
 The folders of the testbench's runs and ``correction/`` are made by
-``model/gen_cases.py`` from the reference model in ``model/dmr_model.py``. Run
+``model/gen_cases.py`` from the reference model in ``model/dmr_model.py``,
+in the copy of the sources that ``make sources`` patches with ``eco/series``
+(``build/src``). Run
 ``python3 model/gen_cases.py`` from the project's root to make them again, and
 ``python3 model/test_model.py`` to test the model first. The generator is
 seeded, so the files only change when the model or the generator changes. The
@@ -38,28 +40,42 @@ run             what it does
                 records, a line of 646 beats and a frame start in mid-line,
                 then lines one code short in a row whose long segments
                 must be retired at each line start to let the next records
-                into the lane buffers
+                into the lane buffers. A header of line 10 in place of line
+                8 costs line 8 only
 ``underflow``   a record held inside a segment over its line start, and
                 missing records, with the sticky flags read and cleared,
                 then plane W off for a frame in which it alone underflows,
-                and on again from the next frame's first beat
+                and on again from the next frame's first beat. The lanes
+                that get their segments of the held record after line 2
+                has started drop them on arrival and correct line 3
 ``ring``        register map, table writes in blanking and in active video,
                 ``LINE_WIDTH`` and ``LANES``, the correction turned off and
                 on by ``CONTROL`` writes in mid-line and in vertical
                 blanking, 17 frame starts swept across ``CONTROL`` writes,
-                ring forwarding and resets
+                ring forwarding and resets, then 34 ring resets swept from
+                0.5 ns after the ring edge that samples a write's byte 5
+                across the next four core cycles, to ``SLOPE[25]`` of plane
+                B and to ``ACTIVE_LINES``: each write must complete and read
+                back after the reset, and 40 neighbouring registers must
+                keep their values
 ``codes``       1-bit codes in 20-word segments that fill every lane's
                 segment list, then 12-bit codes with clamping tables
 ``credits``     each lane in turn out of credits, full segment lists, line
-                indices up to 2,049, and dropped records that return their
-                credits
+                indices up to 2,059, then one-beat lines 60 cycles apart
+                that use up the listed segments, so that every lane waits
+                for a later line's segment at a frame whose lines 0 and 1
+                have no record. Three records of long segments for line 1
+                are dropped on arrival, and their credits must let every
+                record through
 ``late``        records that reach the lanes as the line before theirs ends,
                 and frame starts swept a cycle at a time across the first
-                words of a line 1 record
+                words of a line 1 record, in frames with no line 0 record:
+                line 1 must be corrected whether its segment is listed at
+                the frame start or arrives after it
 ``abort``       the lines of ``late``, then 14 records cut in plane W lane 1
                 by the next header, each sent a beat earlier before a line
-                start, so that the abort meets the lanes' prefetch restart
-                at 2 to 24 cycles after that line start. It takes the place
+                start. Every lane runs out of codes in mid-line and goes on
+                at the next listed segment. It takes the place
                 of ``late`` in ``design.json``, which allows 12 runs.
 ``wide``        a width change to 3,840 between frames with records of the
                 old width in the lane buffers, then 3,840-pixel lines at a
@@ -69,9 +85,26 @@ run             what it does
                 start and at a frame start, beats two and three cycles
                 apart that must not count as overruns, and plane G off from
                 a frame that starts two cycles after the last beat of the
-                frame before
+                frame before. Recovery frames follow, each checked against
+                the sticky flags: a line 0 record that comes after its frame
+                start, lines whose 12-bit segments run out 6 codes early
+                with the next line 2 to 5 cycles behind, lines ending in an
+                overrun beat with the next line 2 to 9 cycles behind, a
+                record whose header carries index 0 on line 2 with line 3's
+                segment listed behind it, and frames of 9 and 13 lines in
+                which a record indexed 900, a record lost on the last line
+                and three late records each cost only their own line. Then a
+                frame whose lines 1 to 32 are short and have no record, in
+                which line 33's record comes after that line has started and
+                is dropped, so that line 34 is corrected, and a frame that
+                starts behind a stray record with index 1 and whose line 1
+                record comes after the frame start, which is corrected from
+                its own segment
 ``four``        the four-lane build: 3,840-pixel lines back to back at a
-                beat every cycle
+                beat every cycle, then the recovery frames of ``overrun``
+                without the overrun frame (the next line 1 to 4 cycles
+                behind a short segment's line) and the ring reset sweep of
+                ``ring``
 ==============  ==============================================================
 
 ``abort`` is made by ``tests/cases/gen_abort.py``, which builds the ``late``

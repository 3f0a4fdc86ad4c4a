diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 6d09450..a586287 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -38,10 +38,14 @@ run             what it does
                 wrong line index, lengths out of range, a record made for
                 four lanes, one made for 3,840 pixels, early ends, cut
                 records, a line of 646 beats and a frame start in mid-line,
-                then lines one code short in a row whose long segments
-                must be retired at each line start to let the next records
-                into the lane buffers. A header of line 10 in place of line
-                8 costs line 8 only
+                then a frame with no line 0 record whose records for lines 0
+                to 2 come after its line 1 has started: the lanes drop those
+                of lines 0 and 1 and correct line 2 from its own, so the
+                next frame's lines 0 to 2 have no record. Then lines one
+                code short in a row whose long segments must be retired at
+                each line start to let the next records into the lane
+                buffers. A header of line 10 in place of line 8 costs line
+                8 only
 ``underflow``   a record held inside a segment over its line start, and
                 missing records, with the sticky flags read and cleared,
                 then plane W off for a frame in which it alone underflows,
@@ -99,12 +103,22 @@ run             what it does
                 is dropped, so that line 34 is corrected, and a frame that
                 starts behind a stray record with index 1 and whose line 1
                 record comes after the frame start, which is corrected from
-                its own segment
+                its own segment. Then frames of 10 lines in which the map
+                runs ahead, stops before a frame's last record and starts
+                again at its full rate about 120 cycles after a later
+                frame's first beat, with the old records first: once in the
+                next frame, and once in the frame after it, with no record
+                in the frame between, of short lines. The lanes drop the
+                records of frames that have passed and of lines that
+                started before their record came, and correct every other
+                line, and the three lines of the frame after, from its own
+                frame's record. Last come frames of one line, one of which
+                has its record sent after its frame start and is lost alone
 ``four``        the four-lane build: 3,840-pixel lines back to back at a
-                beat every cycle, then the recovery frames of ``overrun``
-                without the overrun frame (the next line 1 to 4 cycles
-                behind a short segment's line) and the ring reset sweep of
-                ``ring``
+                beat every cycle, then the recovery frames of ``overrun``,
+                the map stops included, in those lines and without the
+                overrun frame (the next line 1 to 4 cycles behind a short
+                segment's line), and the ring reset sweep of ``ring``
 ==============  ==============================================================
 
 ``abort`` is made by ``tests/cases/gen_abort.py``, which builds the ``late``
@@ -140,17 +154,18 @@ file                 contents
                      a set starts with ``FFFF`` and its count of writes
 ``map.hex``          map stream words as ``{tuser, tlast, tdata[63:0]}``
 ``records.hex``      two words a record: ``{start[23:0], words[15:0],
-                     gate[15:0], hold[7:0]}`` and ``{pause_at[15:0],
-                     pause_until[15:0], stall_at[15:0]}``
+                     gate[15:0], hold[7:0]}`` and ``{delay[15:0],
+                     pause_at[15:0], pause_until[15:0], stall_at[15:0]}``
 ``lines.hex``        3 + 4 x LANES words a pixel line, given below
 ``symbols.hex``      symbol blocks, 16 symbols to a word with the first in
                      bits 3:0, each block starting on a word
 ===================  ==========================================================
 
 A record is sent once line ``gate`` has started (``FFFF`` for no gate), and
-one with ``hold`` set waits for the run to release it. A record with
-``pause_at`` stops before that word until line ``pause_until`` has ended, or
-until the run releases it when ``pause_until`` is ``FFFF``. A nonzero
+``delay`` core cycles after that line's first beat. One with ``hold`` set
+waits for the run to release it. A record with ``pause_at`` stops before that
+word until line ``pause_until`` has ended, or until the run releases it when
+``pause_until`` is ``FFFF``. A nonzero
 ``stall_at`` is the word of the record before which the parser runs out of
 bank credits while the pixels wait, so the map port must stop with 256 to 259
 words accepted beyond it.
@@ -171,11 +186,14 @@ word  contents
 A line starts ``gap`` cycles after the previous one ends, once ``wait`` records
 have been sent and 100 core cycles have passed, unless flag bit 1 puts it
 straight behind the previous line. A line with flag bit 5 also waits for the
-run to release it. Its beats are ``spacing`` cycles apart, or two and three
-cycles apart at random with flag bit 3. Flag bit 0 gives the line a vertical
-sync, and flag bit 4 moves the syncs of a line that follows straight on from
-the previous line's last beat to the idle cycle after it. Flag bit 2 marks the
-rest of a line that was paused without a sync, from beat ``first_beat`` on.
+run to release it. Flag bit 6 marks a frame's last line whose record is lost
+while the next frame's records fill the lane lists, so the map port must be
+holding a word back when it starts. Its beats are ``spacing`` cycles apart, or
+two and three cycles apart at random with flag bit 3. Flag bit 0 gives the line
+a vertical sync, and flag bit 4 moves the syncs of a line that follows straight
+on from the previous line's last beat to the idle cycle after it. Flag bit 2
+marks the rest of a line that was paused without a sync, from beat
+``first_beat`` on.
 ``overrun`` is the beat that comes one cycle after the beat before it (``FFFF``
 for none). The data of the cycles from that beat to the line's end is not
 checked, and every plane must count an underflow. ``width`` is the frame's

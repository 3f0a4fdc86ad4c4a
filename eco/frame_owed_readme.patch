diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index a586287..3d5bd02 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -17,7 +17,7 @@ Each run of the top-level testbench (``+test=NAME``) reads the folder of its
 name. Every run checks the valid and sync outputs at exactly the latency (14
 cycles at two lanes, 13 at four), every subpixel against the model, the
 idle cycles' uncorrected data, and the underflow flag. All runs but ``four``
-are made for two lanes, and all of those but ``late``, whose lines ``abort``
+and ``four_stall`` are made for two lanes, and all of those but ``late``, whose lines ``abort``
 repeats, are the ones that ``design.json`` lists.
 
 ==============  ==============================================================
@@ -112,13 +112,30 @@ run             what it does
                 records of frames that have passed and of lines that
                 started before their record came, and correct every other
                 line, and the three lines of the frame after, from its own
-                frame's record. Last come frames of one line, one of which
-                has its record sent after its frame start and is lost alone
+                frame's record. Then frames of one line, one of which
+                has its record sent after its frame start and is lost alone.
+                Last come stops of the map stream across whole frames, in
+                frames of six lines with 200 idle cycles between lines and
+                4,000 between frames: the stream stops before a frame's
+                last record, sends nothing through two frames (then three)
+                of short lines, and starts again at its full rate 120
+                cycles after the first beat of line 3 (then line 0) of the
+                next frame, with every record since the stop in order, while
+                the pixels keep their own timing until the stream has
+                caught up. The generator fails unless every corrected line
+                is corrected from its own frame's record (each frame has
+                codes of its own) and the frame after is corrected in
+                every lane; the frames that pass while the stream catches
+                up are checked together, with the frame before them
 ``four``        the four-lane build: 3,840-pixel lines back to back at a
                 beat every cycle, then the recovery frames of ``overrun``,
                 the map stops included, in those lines and without the
                 overrun frame (the next line 1 to 4 cycles behind a short
                 segment's line), and the ring reset sweep of ``ring``
+``four_stall``  the four-lane build: a frame from empty lane buffers, then
+                the stops of ``overrun`` through one frame with the restart
+                in line 4, through two frames (line 3), three (line 0) and
+                five (line 2)
 ==============  ==============================================================
 
 ``abort`` is made by ``tests/cases/gen_abort.py``, which builds the ``late``

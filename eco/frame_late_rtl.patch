--- a/rtl/plane/plane_lane_list.sv
+++ b/rtl/plane/plane_lane_list.sv
@@ -54,6 +54,7 @@
   logic [ADDR_BITS-1:0] entry_written [8];
   logic [7:0]           entry_wide;
   logic [7:0]           entry_closed;
+  logic [7:0]           entry_first;
   logic [3:0]           head;
   logic [3:0]           tail;
   logic [2:0]           open_entry;
@@ -68,6 +69,11 @@
   logic [ADDR_BITS:0]   credits;
   logic [ADDR_BITS-1:0] retired_credits;
   logic [ADDR_BITS-1:0] dropped_credits;
+  logic [11:0]          last_line;
+  logic [11:0]          last_index;
+  logic [11:0]          frame_last;
+  logic [1:0]           owed;
+  logic                 arrived;
 
   logic                 is_word;
   logic                 first_word;
@@ -80,6 +86,8 @@
   logic [ADDR_BITS-1:0] drop_total;
   logic [ADDR_BITS-1:0] drop_credit;
   logic                 zero_taken;
+  logic                 arrival_first;
+  logic                 arrival_taken;
   logic                 has_zero;
   logic [2:0]           head_entry;
   logic [3:0]           head_after;
@@ -102,12 +110,18 @@
   logic                 scan_zero;
   logic                 scan_next;
   logic                 scan_above;
+  logic                 scan_first;
+  logic                 skipping;
+  logic                 frame_judged;
   logic [11:0]          judged_line;
   logic                 first_line;
   logic [3:0]           scanned_seg;
   logic                 deciding;
   logic                 last_window;
   logic                 zero_skip;
+  logic                 entering;
+  logic                 entered;
+  logic                 candidate;
   logic                 zero_end;
   logic                 next_now;
   logic                 zero_alone;
@@ -124,10 +138,14 @@
 
   // Hold a segment's first word while the lane chooses where to restart, and
   // for one cycle while it waits for a segment, so that the word's index is
-  // judged from a register and stays out of the port's ready path
-  assign arrival_fits = scan_above | (scan_zero & ~first_line);
-  assign first_hold   = choosing | (waiting & ~arrival_judged);
-  assign refuse_word  = waiting & arrival_judged & ~arrival_fits;
+  // judged from a register and stays out of the port's ready path. While it
+  // waits, the lane takes no first word in the cycle of a line start, which
+  // judges again. While the lane owes frames, only the first segment of the
+  // frame that it waits for may fit.
+  assign arrival_fits = (owed == 2'd0) ? (scan_above | scan_zero) :
+                                         ((owed == 2'd1) & scan_first & scan_above);
+  assign first_hold   = choosing | (waiting & (~arrival_judged | line_judged));
+  assign refuse_word  = waiting & arrival_judged & ~line_judged & ~arrival_fits;
 
   // Classify the writer beat
   assign is_word    = wr_valid & ~wr_abort;
@@ -141,6 +159,13 @@
   assign cut        = take & wr_abort & seg_open;
   assign zero_taken = allocate & (wr_line == '0);
 
+  // A segment whose index is not above that of the segment that arrived
+  // before it in this lane begins a frame of the map stream. A line-0
+  // segment always does, and so does one whose index is above the last line
+  // of the frame before the last frame start.
+  assign arrival_taken = take & first_word;
+  assign arrival_first = wr_line <= last_line;
+
   assign bank_write_addr = write_ptr;
 
   // Close a dropped segment, or an abort that finds none open, for max(words, MIN_CHARGE)
@@ -172,22 +197,28 @@
       scan_zero   <= 1'b0;
       scan_next   <= 1'b0;
       scan_above  <= 1'b0;
+      scan_first  <= 1'b0;
     end else begin
       scan_listed <= scan_seg != tail;
       scan_zero   <= judged_line == '0;
       scan_next   <= {1'b0, judged_line} == choice_next;
       scan_above  <= {1'b0, judged_line} >= choice_next;
+      scan_first  <= (choosing ? entry_first[scan_seg[2:0]] : arrival_first) | (judged_line > frame_last);
     end
   end
 
-  // Decide a cycle behind the scan. The window of a line 0 opens behind the
-  // first line-0 segment when one is listed, so its candidates start again
-  // there.
+  // Decide a cycle behind the scan. After a frame start the segments ahead
+  // of the first one that begins a frame are the previous frame's, and are
+  // no candidates. The first line-0 segment is spent, and the window of the
+  // line opens behind it, so its candidates start again there; the window
+  // then runs on to the next line-0 segment.
   assign first_line  = choice_next == 13'd1;
   assign scanned_seg = scan_seg - 4'd1;
   assign deciding    = choosing & compared;
-  assign last_window = ~first_line | zero_passed;
+  assign last_window = ~skipping | zero_passed;
   assign zero_skip   = deciding & scan_listed & scan_zero & ~last_window;
+  assign entering    = deciding & scan_listed & scan_first & skipping;
+  assign candidate   = deciding & scan_listed & ~scan_zero & (last_window | entered | scan_first);
   assign zero_end    = scan_listed & scan_zero & last_window;
   assign next_now    = scan_listed & ~scan_zero & scan_next & last_window;
 
@@ -199,7 +230,8 @@
   assign decided    = deciding & (~scan_listed | zero_end | next_now | behind_zero) & ~zero_alone;
 
   // Pick the next line's segment, else a later line's, else the line-0
-  // segment or the next line's segment right behind it
+  // segment or the next line's segment right behind it. For line 0 the
+  // window ends at the next frame's line-0 segment, which is picked.
   always_comb begin
     picked   = 1'b1;
     pick_seg = scanned_seg;
@@ -211,6 +243,8 @@
       pick_seg = above_seg;
     end else if (behind_zero) begin
       pick_seg = zero_seg;
+    end else if (zero_end) begin
+      pick_seg = scanned_seg;
     end else begin
       picked   = 1'b0;
       pick_seg = tail;
@@ -230,11 +264,15 @@
       next_seg_found <= '0;
       above_found    <= 1'b0;
       above_seg      <= '0;
+      skipping       <= 1'b0;
+      entered        <= 1'b0;
     end else if (line_judged) begin
       choosing    <= ~line_corrected;
       compared    <= 1'b0;
       scan_seg    <= restart_point;
       choice_next <= {1'b0, line_index} + 13'd1;
+      skipping    <= frame_start | (owed != 2'd0);
+      entered     <= 1'b0;
       zero_passed <= 1'b0;
       behind_zero <= 1'b0;
       next_found  <= 1'b0;
@@ -247,11 +285,15 @@
         choosing <= 1'b0;
       end
 
+      if (entering) begin
+        entered <= 1'b1;
+      end
+
       if (zero_skip) begin
         zero_passed <= 1'b1;
         next_found  <= 1'b0;
         above_found <= 1'b0;
-      end else if (deciding & scan_listed & ~scan_zero) begin
+      end else if (candidate) begin
         if (scan_next & ~next_found) begin
           next_found     <= 1'b1;
           next_seg_found <= scanned_seg;
@@ -267,6 +309,58 @@
   // Keep the restart point, which is also where the lane restarts. Wait for
   // a segment to arrive when the choice finds none, except before the lane is
   // aligned, where the frame alignment drops the segments.
+  //
+  // Count the frames of the map stream that the lane owes: after a frame
+  // start that is not corrected, the current frame's segments begin at the
+  // next segment that begins a frame. When an aligned lane still owes a frame
+  // at the next frame start and no segment has arrived since the one before,
+  // the map is a frame behind, and the lane owes one more, up to three.
+  assign frame_judged = line_judged & frame_start;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      owed       <= '0;
+      arrived    <= 1'b0;
+      last_line  <= '0;
+      last_index <= '0;
+      frame_last <= '0;
+    end else begin
+      if (line_judged) begin
+        last_index <= line_index;
+      end
+
+      if (frame_judged) begin
+        frame_last <= last_index;
+      end
+
+      if (frame_judged) begin
+        arrived <= 1'b0;
+      end else if (arrival_taken) begin
+        arrived <= 1'b1;
+      end
+
+      if (arrival_taken) begin
+        last_line <= wr_line;
+      end
+
+      if (frame_judged) begin
+        if (line_corrected) begin
+          owed <= 2'd0;
+        end else if ((mode == MODE_NORMAL) & (owed != 2'd0) & ~arrived) begin
+          owed <= owed + 2'(owed != 2'd3);
+        end else begin
+          owed <= 2'd1;
+        end
+      end else if (line_judged & line_corrected) begin
+        owed <= 2'd0;
+      end else if (decided & ~line_judged & skipping & entered) begin
+        owed <= 2'd0;
+      end else if (waiting & arrival_taken & scan_first & (owed != 2'd0)) begin
+        owed <= owed - 2'd1;
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       restart        <= 1'b0;
@@ -310,6 +404,7 @@
       end
       entry_wide   <= '0;
       entry_closed <= '0;
+      entry_first  <= '0;
       head         <= '0;
       tail         <= '0;
       write_ptr    <= '0;
@@ -321,6 +416,7 @@
         entry_written[tail[2:0]] <= ADDR_BITS'(1);
         entry_wide[tail[2:0]]    <= wr_wide;
         entry_closed[tail[2:0]]  <= wr_last;
+        entry_first[tail[2:0]]   <= arrival_first;
         tail                     <= tail + 4'd1;
         seg_open                 <= ~wr_last;
       end

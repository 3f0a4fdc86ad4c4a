diff --git a/rtl/plane/plane_lane.sv b/rtl/plane/plane_lane.sv
index 1ac589d..9514a96 100644
--- a/rtl/plane/plane_lane.sv
+++ b/rtl/plane/plane_lane.sv
@@ -60,17 +60,25 @@ module plane_lane #(
   logic [8:0]  after_pop;
   logic [8:0]  without_pop;
   logic        fifo_empty;
+  logic        no_symbol;
   logic        push;
+  logic        push_kept;
   logic [3:0]  push_sym;
   logic        push_first;
   logic [3:0]  push_seg;
   logic        pop;
   logic        flush;
+  logic        discard;
+  logic        discard_one;
+  logic        discard_two;
+  logic        advance;
+  logic [2:0]  after_ptr;
+  logic [3:0]  count_kept;
 
   // List and decoder links
   logic                 aligned_frame;
-  logic                 walk_restart;
-  logic [3:0]           walk_restart_seg;
+  logic                 restart;
+  logic [3:0]           restart_seg;
   logic [3:0]           head_seg;
   logic [11:0]          head_line;
   logic                 head_wide;
@@ -83,8 +91,6 @@ module plane_lane #(
   logic [ADDR_BITS-1:0] next_written;
   logic                 next_wide;
   logic                 next_closed;
-  logic                 restart;
-  logic [3:0]           restart_seg;
 
   // Line state
   logic        armed;
@@ -129,9 +135,10 @@ module plane_lane #(
     .line_seg        (head_seg),
     .line_index      (px_line),
     .line_done       (line_done),
+    .line_missed     (miss_q),
     .aligned_frame   (aligned_frame),
-    .restart         (walk_restart),
-    .restart_seg     (walk_restart_seg),
+    .restart         (restart),
+    .restart_seg     (restart_seg),
     .fifo_entry      (head_seg[2:0]),
     .fifo_line       (head_line),
     .fifo_wide       (head_wide),
@@ -147,10 +154,6 @@ module plane_lane #(
     .cr_free         (cr_free)
   );
 
-  // Restart after the line's own segment on a mid-line miss, else where the walk ends
-  assign restart     = miss_q | walk_restart;
-  assign restart_seg = miss_q ? line_seg + 4'd1 : walk_restart_seg;
-
   plane_lane_fetch #(
     .LANES (LANES)
   ) u_fetch (
@@ -162,6 +165,8 @@ module plane_lane #(
     .restart      (restart),
     .restart_seg  (restart_seg),
     .halt         (reject_q),
+    .skip         (miss_q),
+    .skip_seg     (line_seg),
     .cur_entry    (cur_entry),
     .cur_written  (cur_written),
     .cur_closed   (cur_closed),
@@ -227,8 +232,8 @@ module plane_lane #(
   end
 
   // Judge line starts on the FIFO head alone. The FIFO is flushed a cycle
-  // after a miss or a rejected line, so a pending flush counts as empty. A
-  // line that starts on an overrun beat is rejected.
+  // after a rejected line, so a pending flush counts as empty. A line that
+  // starts on an overrun beat is rejected.
   assign line_start  = px_first & px_sol;
   assign frame_start = line_start & px_sof;
   assign overrun     = px_first & px_second;
@@ -241,16 +246,19 @@ module plane_lane #(
   assign beats_full = line_beats == (px_wide ? 10'(WIDE_BEATS) : 10'(NARROW_BEATS));
   assign fifo_empty = fifo_count == '0;
 
-  // Take the symbol of the beat's first pixel, or miss on an empty FIFO, past
-  // the line's last beat or at an overrun
+  // The first code of a later segment is no symbol for the line in use
+  assign no_symbol = fifo_empty | fifo_head[4];
+
+  // Take the symbol of the beat's first pixel, or miss when the line's own
+  // codes have run out, past the line's last beat or at an overrun
   assign first_midline = px_first & ~px_sol & line_on;
-  assign first_miss    = first_midline & (fifo_empty | beats_full | px_second);
+  assign first_miss    = first_midline & (no_symbol | beats_full | px_second);
   assign first_take    = first_midline & ~first_miss;
 
   // Take the symbol of the beat's second pixel in the cycle after the beat.
   // An overrun beat still leaves the beat before it its second symbol.
-  assign second_miss = px_second & line_on & fifo_empty;
-  assign second_take = px_second & line_on & ~fifo_empty;
+  assign second_miss = px_second & line_on & no_symbol;
+  assign second_take = px_second & line_on & ~no_symbol;
 
   assign miss = first_miss | second_miss;
   assign pop  = corrected | first_take | second_take;
@@ -263,8 +271,30 @@ module plane_lane #(
     assign line_done = first_take & (line_beats == (px_wide ? 10'(WIDE_BEATS - 1) : 10'(NARROW_BEATS - 1)));
   end
 
-  // Drop buffered codes a cycle after a miss or a rejected line
-  assign flush = miss_q | reject_q;
+  // Drop every buffered code a cycle after a rejected line
+  assign flush = reject_q;
+
+  // After a miss, drop the codes of the line's own segment, two a cycle from
+  // the FIFO head and on their way in, up to the first code of a later
+  // segment. Only an overrun beat, or a code that arrives in the cycle of the
+  // miss, leaves own codes at the head. No line is in use meanwhile, so the
+  // drops never meet a pop and stay off its late path.
+  assign discard_one = discard & ~fifo_empty & ~fifo_head[4];
+  assign discard_two = discard_one & (fifo_count > 4'd1) & ~fifo_first[fifo_read_ptr + 3'd1];
+  assign push_kept   = push & ~(discard & (push_seg == line_seg));
+  assign advance     = pop | discard_one;
+  assign after_ptr   = fifo_read_ptr + (discard_two ? 3'd2 : 3'd1);
+  assign count_kept  = fifo_count + {3'd0, push_kept} - {3'd0, discard_one} - {3'd0, discard_two};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      discard <= 1'b0;
+    end else if (line_start) begin
+      discard <= 1'b0;
+    end else if (miss) begin
+      discard <= 1'b1;
+    end
+  end
 
   // Track the line in progress
   always_ff @(posedge clk or negedge rst_n) begin
@@ -303,15 +333,15 @@ module plane_lane #(
   // Keep a copy of the FIFO head in a register, ready for both outcomes of
   // the pop, so that the line start does not wait on the read pointer
   assign push_entry  = {push_sym, push_first, push_seg};
-  assign after_pop   = (fifo_count == 4'd1) ? push_entry :
-                       {fifo_sym[fifo_read_ptr + 3'd1], fifo_first[fifo_read_ptr + 3'd1], fifo_seg[fifo_read_ptr + 3'd1]};
+  assign after_pop   = (fifo_count == (discard_two ? 4'd2 : 4'd1)) ? push_entry :
+                       {fifo_sym[after_ptr], fifo_first[after_ptr], fifo_seg[after_ptr]};
   assign without_pop = (fifo_count == 4'd0) ? push_entry : fifo_head;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fifo_head <= '0;
     end else begin
-      fifo_head <= pop ? after_pop : without_pop;
+      fifo_head <= advance ? after_pop : without_pop;
     end
   end
 
@@ -331,18 +361,18 @@ module plane_lane #(
       fifo_read_ptr  <= '0;
       fifo_count     <= '0;
     end else begin
-      if (push) begin
+      if (push_kept) begin
         fifo_sym[fifo_write_ptr]   <= push_sym;
         fifo_first[fifo_write_ptr] <= push_first;
         fifo_seg[fifo_write_ptr]   <= push_seg;
         fifo_write_ptr             <= fifo_write_ptr + 3'd1;
       end
 
-      if (pop) begin
-        fifo_read_ptr <= fifo_read_ptr + 3'd1;
+      if (advance) begin
+        fifo_read_ptr <= after_ptr;
       end
 
-      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
+      fifo_count <= count_kept - {3'd0, pop};
     end
   end
 
diff --git a/rtl/plane/plane_lane_fetch.sv b/rtl/plane/plane_lane_fetch.sv
index 7cace73..6c22d7e 100644
--- a/rtl/plane/plane_lane_fetch.sv
+++ b/rtl/plane/plane_lane_fetch.sv
@@ -12,6 +12,8 @@ module plane_lane_fetch #(
   input  logic                 restart,
   input  logic [3:0]           restart_seg,
   input  logic                 halt,
+  input  logic                 skip,
+  input  logic [3:0]           skip_seg,
   output logic [2:0]           cur_entry,
   input  logic [ADDR_BITS-1:0] cur_written,
   input  logic                 cur_closed,
@@ -74,6 +76,7 @@ module plane_lane_fetch #(
   // Decoded code on its way to the symbol FIFO
   logic        code_valid;
   logic        code_stop;
+  logic        code_last;
   logic [3:0]  code_index_q;
   logic        code_first;
   logic [3:0]  code_seg;
@@ -85,6 +88,8 @@ module plane_lane_fetch #(
   logic [3:0]   code_index;
 
   logic               stopping;
+  logic               abandon;
+  logic               seg_end;
   logic               flush;
   logic               room;
   logic               fire;
@@ -143,16 +148,21 @@ module plane_lane_fetch #(
   // Decide this cycle's decode step. The segment's last code and the move to
   // the next segment share one cycle when that segment's first two words are
   // in, so no cycle is lost at a line end.
-  assign stopping    = code_valid & code_stop;
   assign flush       = restart | halt;
   assign room        = ({1'b0, fifo_count} + {4'd0, code_valid}) < 5'd8;
-  assign fire        = (state == STATE_RUN) & bits_ready & room & ~stopping & ~flush;
+  assign fire        = (state == STATE_RUN) & bits_ready & room & ~seg_end & ~flush;
   assign last_code   = seg_wide ? (code_count == CODE_BITS'(WIDE_CODES - 1)) : (code_count == CODE_BITS'(NARROW_CODES - 1));
   assign leads_ready = &lead_valid;
-  assign resume      = (state == STATE_IDLE) & leads_ready & ~stopping & ~flush;
+  assign resume      = (state == STATE_IDLE) & leads_ready & ~flush;
   assign switch_seg  = fire & last_code & leads_ready;
   assign load        = resume | switch_seg;
 
+  // End a segment whose words run out before its C-th code, and leave the
+  // segment of a line that has missed. The next segment's lead words stay.
+  assign stopping = code_valid & code_stop & ~code_last;
+  assign abandon  = skip & (state == STATE_RUN) & (cur_seg == skip_seg);
+  assign seg_end  = stopping | abandon;
+
   // Find whether the segment ends in the word under the decoder or before it.
   // That word lies d slots behind the fill slot and d words behind
   // fill_index, with d = 4 when all four slots are in use. The flags for each
@@ -196,8 +206,8 @@ module plane_lane_fetch #(
   assign lead1_issue = lead1_want & ~lead0_want & ~body_want;
 
   // A body read chosen as the segment changes is for the old one and is dropped
-  assign drop_body = flush | load | stopping;
-  assign drop_lead = flush | stopping;
+  assign drop_body = flush | load | seg_end;
+  assign drop_lead = flush;
 
   // Send the chosen read to the bank in the next cycle, so that the writer's
   // ready depends on a register alone
@@ -259,8 +269,10 @@ module plane_lane_fetch #(
     end else if (restart) begin
       state    <= STATE_IDLE;
       next_seg <= restart_seg;
-    end else if (halt | stopping) begin
+    end else if (halt) begin
       state <= STATE_HALT;
+    end else if (seg_end) begin
+      state <= STATE_IDLE;
     end else if (load) begin
       state      <= STATE_RUN;
       cur_seg    <= next_seg;
@@ -292,7 +304,7 @@ module plane_lane_fetch #(
       lead_valid   <= '0;
       lead_zero    <= 1'b0;
       lead_pending <= '0;
-    end else if (flush | stopping) begin
+    end else if (flush) begin
       ring_valid   <= '0;
       ring_pending <= '0;
       lead_valid   <= '0;
@@ -363,6 +375,12 @@ module plane_lane_fetch #(
         lead_valid[1]   <= 1'b1;
         lead_pending[1] <= 1'b0;
       end
+
+      // Empty the ring of a segment that ends
+      if (seg_end) begin
+        ring_valid   <= '0;
+        ring_pending <= '0;
+      end
     end
   end
 
@@ -371,12 +389,14 @@ module plane_lane_fetch #(
     if (!rst_n) begin
       code_valid   <= 1'b0;
       code_stop    <= 1'b0;
+      code_last    <= 1'b0;
       code_index_q <= '0;
       code_first   <= 1'b0;
       code_seg     <= '0;
     end else begin
       code_valid   <= fire;
       code_stop    <= |(code_length & past_end);
+      code_last    <= last_code;
       code_index_q <= code_index;
       code_first   <= code_count == '0;
       code_seg     <= cur_seg;
diff --git a/rtl/plane/plane_lane_list.sv b/rtl/plane/plane_lane_list.sv
index a3c3ae2..be90b06 100644
--- a/rtl/plane/plane_lane_list.sv
+++ b/rtl/plane/plane_lane_list.sv
@@ -21,6 +21,7 @@ module plane_lane_list #(
   input  logic [3:0]           line_seg,
   input  logic [11:0]          line_index,
   input  logic                 line_done,
+  input  logic                 line_missed,
   output logic                 aligned_frame,
   output logic                 restart,
   output logic [3:0]           restart_seg,
@@ -47,20 +48,12 @@ module plane_lane_list #(
     MODE_HOLD
   } mode_t;
 
-  typedef enum logic [1:0] {
-    WALK_IDLE,
-    WALK_BEFORE,
-    WALK_LESS,
-    WALK_THROUGH
-  } walk_t;
-
   // Entries, addressed by the low three bits of a four-bit pointer
   logic [11:0]          entry_line    [8];
   logic [ADDR_BITS-1:0] entry_start   [8];
   logic [ADDR_BITS-1:0] entry_written [8];
   logic [7:0]           entry_wide;
   logic [7:0]           entry_closed;
-  logic [7:0]           entry_valid;
   logic [3:0]           head;
   logic [3:0]           tail;
   logic [2:0]           open_entry;
@@ -70,10 +63,8 @@ module plane_lane_list #(
   logic                 drop_open;
   logic [ADDR_BITS-1:0] drop_count;
   mode_t                mode;
-  walk_t                walk;
-  logic [11:0]          walk_line;
-  logic                 walk_seek;
-  logic [3:0]           walk_seg;
+  logic [3:0]           restart_point;
+  logic                 line_in_use;
   logic [ADDR_BITS:0]   credits;
   logic [ADDR_BITS-1:0] retired_credits;
   logic [ADDR_BITS-1:0] dropped_credits;
@@ -91,20 +82,58 @@ module plane_lane_list #(
   logic                 zero_taken;
   logic                 has_zero;
   logic [2:0]           head_entry;
-  logic                 head_present;
-  logic [11:0]          walk_head_line;
-  logic                 head_older;
+  logic [3:0]           head_after;
   logic                 retire;
-  logic                 conclude;
   logic [ADDR_BITS-1:0] retire_credit;
 
+  // Restart choice
+  logic                 choosing;
+  logic                 compared;
+  logic                 waiting;
+  logic                 arrival_judged;
+  logic [3:0]           scan_seg;
+  logic [12:0]          choice_next;
+  logic                 zero_passed;
+  logic                 next_found;
+  logic [3:0]           next_seg_found;
+  logic                 above_found;
+  logic [3:0]           above_seg;
+  logic                 scan_listed;
+  logic                 scan_zero;
+  logic                 scan_next;
+  logic                 scan_above;
+  logic [11:0]          judged_line;
+  logic                 first_line;
+  logic [3:0]           scanned_seg;
+  logic                 deciding;
+  logic                 last_window;
+  logic                 zero_skip;
+  logic                 zero_end;
+  logic                 next_now;
+  logic                 zero_alone;
+  logic                 behind_zero;
+  logic [3:0]           zero_seg;
+  logic                 decided;
+  logic                 picked;
+  logic [3:0]           pick_seg;
+  logic                 arrival_fits;
+  logic                 first_hold;
+  logic                 refuse_word;
+
   assign open_entry = tail[2:0] - 3'd1;
 
+  // Hold a segment's first word while the lane chooses where to restart, and
+  // for one cycle while it waits for a segment, so that the word's index is
+  // judged from a register and stays out of the port's ready path
+  assign arrival_fits = scan_above | (scan_zero & ~first_line);
+  assign first_hold   = choosing | (waiting & ~arrival_judged);
+  assign refuse_word  = waiting & arrival_judged & ~arrival_fits;
+
   // Classify the writer beat
   assign is_word    = wr_valid & ~wr_abort;
   assign first_word = is_word & ~seg_open & ~drop_open;
-  assign drop_word  = is_word & (drop_open | (first_word & (mode == MODE_SEEK) & (wr_line != '0)));
-  assign wr_ready   = wr_valid & (wr_abort | drop_word | port_free);
+  assign drop_word  = is_word & (drop_open | (first_word & (((mode == MODE_SEEK) & (wr_line != '0)) | refuse_word)));
+  assign wr_ready   = wr_valid & (wr_abort | drop_word | (port_free & ~(first_word & first_hold)));
   assign take       = wr_ready;
   assign bank_write = take & is_word & ~drop_word;
   assign allocate   = bank_write & first_word;
@@ -119,54 +148,158 @@ module plane_lane_list #(
   assign drop_total  = (drop_open ? drop_count : '0) + ADDR_BITS'(is_word);
   assign drop_credit = (drop_total < ADDR_BITS'(MIN_CHARGE)) ? ADDR_BITS'(MIN_CHARGE) : drop_total;
 
-  // Look for a line-0 segment in the list. One whose first word is taken in
-  // the cycle of a frame start counts as listed before that frame start.
-  always_comb begin
-    has_zero = zero_taken;
-    for (int i = 0; i < 8; i++) begin
-      has_zero = has_zero | (entry_valid[i] & (entry_line[i] == '0));
+  // A lane that was never aligned holds a line-0 segment only in MODE_HOLD,
+  // since it drops every other segment until one arrives and retires nothing.
+  // One whose first word is taken in the cycle of a frame start counts as
+  // listed before that frame start.
+  assign has_zero = (mode == MODE_HOLD) | zero_taken;
+
+  // Retire spent segments at the head, one a cycle, each once it is complete
+  // or cut. The line in use keeps its own segment, the one ahead of the
+  // restart point, until its last code is used.
+  assign head_entry = head[2:0];
+  assign head_after = head + 4'd1;
+  assign retire     = (head != restart_point) & entry_closed[head_entry] & ~(line_in_use & (head_after == restart_point));
+
+  assign retire_credit = (entry_written[head_entry] < ADDR_BITS'(MIN_CHARGE)) ? ADDR_BITS'(MIN_CHARGE) : entry_written[head_entry];
+
+  // Judge a listed entry, or the waiting first word, against the next line
+  assign judged_line = choosing ? entry_line[scan_seg[2:0]] : wr_line;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scan_listed <= 1'b0;
+      scan_zero   <= 1'b0;
+      scan_next   <= 1'b0;
+      scan_above  <= 1'b0;
+    end else begin
+      scan_listed <= scan_seg != tail;
+      scan_zero   <= judged_line == '0;
+      scan_next   <= {1'b0, judged_line} == choice_next;
+      scan_above  <= {1'b0, judged_line} >= choice_next;
     end
   end
 
-  // Step the retire walk at the head. A segment still being written is retired
-  // only when it closes, so the walk waits on it.
-  assign head_entry     = head[2:0];
-  assign head_present   = head != tail;
-  assign walk_head_line = entry_line[head_entry];
-  assign head_older     = (walk_line == '0) ? (walk_head_line != '0) : (walk_head_line < walk_line);
+  // Decide a cycle behind the scan. The window of a line 0 opens behind the
+  // first line-0 segment when one is listed, so its candidates start again
+  // there.
+  assign first_line  = choice_next == 13'd1;
+  assign scanned_seg = scan_seg - 4'd1;
+  assign deciding    = choosing & compared;
+  assign last_window = ~first_line | zero_passed;
+  assign zero_skip   = deciding & scan_listed & scan_zero & ~last_window;
+  assign zero_end    = scan_listed & scan_zero & last_window;
+  assign next_now    = scan_listed & ~scan_zero & scan_next & last_window;
 
+  // A line-0 segment that ends the window of another line with no candidate
+  // in it may be a damaged index. Judge the segment behind it a cycle later
+  // and restart there if it carries the next line.
+  assign zero_alone = deciding & zero_end & ~first_line & ~next_found & ~above_found & ~behind_zero;
+  assign zero_seg   = scan_seg - 4'd2;
+  assign decided    = deciding & (~scan_listed | zero_end | next_now | behind_zero) & ~zero_alone;
+
+  // Pick the next line's segment, else a later line's, else the line-0
+  // segment or the next line's segment right behind it
   always_comb begin
-    retire   = 1'b0;
-    conclude = 1'b0;
-    case (walk)
-      WALK_BEFORE: retire = head != walk_seg;
-      WALK_THROUGH: retire = (head != walk_seg + 4'd1) & entry_closed[head_entry];
-      WALK_LESS: begin
-        if (!head_present) begin
-          conclude = 1'b1;
-        end else if (head_older) begin
-          retire = entry_closed[head_entry];
-        end else begin
-          conclude = 1'b1;
+    picked   = 1'b1;
+    pick_seg = scanned_seg;
+    if (next_now) begin
+      pick_seg = scanned_seg;
+    end else if (next_found) begin
+      pick_seg = next_seg_found;
+    end else if (above_found) begin
+      pick_seg = above_seg;
+    end else if (behind_zero) begin
+      pick_seg = zero_seg;
+    end else begin
+      picked   = 1'b0;
+      pick_seg = tail;
+    end
+  end
+
+  // Scan from the restart point after a line that is not corrected
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      choosing       <= 1'b0;
+      compared       <= 1'b0;
+      scan_seg       <= '0;
+      choice_next    <= '0;
+      zero_passed    <= 1'b0;
+      behind_zero    <= 1'b0;
+      next_found     <= 1'b0;
+      next_seg_found <= '0;
+      above_found    <= 1'b0;
+      above_seg      <= '0;
+    end else if (line_judged) begin
+      choosing    <= ~line_corrected;
+      compared    <= 1'b0;
+      scan_seg    <= restart_point;
+      choice_next <= {1'b0, line_index} + 13'd1;
+      zero_passed <= 1'b0;
+      behind_zero <= 1'b0;
+      next_found  <= 1'b0;
+      above_found <= 1'b0;
+    end else if (choosing) begin
+      compared    <= 1'b1;
+      scan_seg    <= scan_seg + 4'd1;
+      behind_zero <= zero_alone;
+      if (decided) begin
+        choosing <= 1'b0;
+      end
+
+      if (zero_skip) begin
+        zero_passed <= 1'b1;
+        next_found  <= 1'b0;
+        above_found <= 1'b0;
+      end else if (deciding & scan_listed & ~scan_zero) begin
+        if (scan_next & ~next_found) begin
+          next_found     <= 1'b1;
+          next_seg_found <= scanned_seg;
+        end
+        if (scan_above & ~above_found) begin
+          above_found <= 1'b1;
+          above_seg   <= scanned_seg;
         end
       end
-      default: ;
-    endcase
+    end
   end
 
-  assign retire_credit = (entry_written[head_entry] < ADDR_BITS'(MIN_CHARGE)) ? ADDR_BITS'(MIN_CHARGE) : entry_written[head_entry];
-
-  // Restart after the line's own segment, except when seeking line 0
+  // Keep the restart point, which is also where the lane restarts. Wait for
+  // a segment to arrive when the choice finds none, except before the lane is
+  // aligned, where the frame alignment drops the segments.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      restart     <= 1'b0;
-      restart_seg <= '0;
+      restart        <= 1'b0;
+      restart_point  <= '0;
+      line_in_use    <= 1'b0;
+      waiting        <= 1'b0;
+      arrival_judged <= 1'b0;
     end else begin
-      restart     <= conclude;
-      restart_seg <= (head_present & ~head_older & (walk_head_line == walk_line) & ~walk_seek) ? head + 4'd1 : head;
+      restart        <= decided & ~line_judged;
+      arrival_judged <= waiting & first_word & ~wr_ready & ~line_judged;
+
+      if (line_judged & line_corrected) begin
+        restart_point <= line_seg + 4'd1;
+      end else if (decided & ~line_judged) begin
+        restart_point <= pick_seg;
+      end
+
+      if (line_judged) begin
+        line_in_use <= line_corrected;
+      end else if (line_done | line_missed) begin
+        line_in_use <= 1'b0;
+      end
+
+      if (line_judged | allocate) begin
+        waiting <= 1'b0;
+      end else if (decided) begin
+        waiting <= ~picked & (mode == MODE_NORMAL);
+      end
     end
   end
 
+  assign restart_seg = restart_point;
+
   // Record and retire entries
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -177,7 +310,6 @@ module plane_lane_list #(
       end
       entry_wide   <= '0;
       entry_closed <= '0;
-      entry_valid  <= '0;
       head         <= '0;
       tail         <= '0;
       write_ptr    <= '0;
@@ -189,7 +321,6 @@ module plane_lane_list #(
         entry_written[tail[2:0]] <= ADDR_BITS'(1);
         entry_wide[tail[2:0]]    <= wr_wide;
         entry_closed[tail[2:0]]  <= wr_last;
-        entry_valid[tail[2:0]]   <= 1'b1;
         tail                     <= tail + 4'd1;
         seg_open                 <= ~wr_last;
       end
@@ -210,8 +341,7 @@ module plane_lane_list #(
       end
 
       if (retire) begin
-        entry_valid[head_entry] <= 1'b0;
-        head                    <= head + 4'd1;
+        head <= head_after;
       end
     end
   end
@@ -229,11 +359,12 @@ module plane_lane_list #(
     end
   end
 
-  // Follow frame alignment
+  // Follow frame alignment, which holds from the first frame start with a
+  // line-0 segment listed until the next reset
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mode <= MODE_SEEK;
-    end else if (frame_start) begin
+    end else if (frame_start & (mode != MODE_NORMAL)) begin
       mode <= has_zero ? MODE_NORMAL : MODE_SEEK;
     end else if ((mode == MODE_SEEK) & zero_taken) begin
       mode <= MODE_HOLD;
@@ -242,26 +373,6 @@ module plane_lane_list #(
 
   assign aligned_frame = mode == MODE_NORMAL;
 
-  // Start a walk at each judged line start
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      walk      <= WALK_IDLE;
-      walk_line <= '0;
-      walk_seek <= 1'b0;
-      walk_seg  <= '0;
-    end else if (line_judged) begin
-      walk      <= line_corrected ? WALK_BEFORE : WALK_LESS;
-      walk_line <= line_index;
-      walk_seek <= frame_start & ~has_zero;
-      walk_seg  <= line_seg;
-    end else if (line_done) begin
-      walk      <= WALK_THROUGH;
-      walk_seg  <= line_seg;
-    end else if (conclude | ((walk == WALK_BEFORE) & ~retire) | ((walk == WALK_THROUGH) & (head == walk_seg + 4'd1))) begin
-      walk      <= WALK_IDLE;
-    end
-  end
-
   // Return credits one a cycle, the freed ones joining a cycle later
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin

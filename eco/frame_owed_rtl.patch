diff --git a/rtl/plane/plane_lane_list.sv b/rtl/plane/plane_lane_list.sv
index df94964..065bbf6 100644
--- a/rtl/plane/plane_lane_list.sv
+++ b/rtl/plane/plane_lane_list.sv
@@ -42,6 +42,9 @@ module plane_lane_list #(
 
   localparam int MIN_CHARGE = (1 << ADDR_BITS) / 8;
 
+  // Frames that the lane can owe, 255 at most
+  localparam int OWED_BITS = 8;
+
   typedef enum logic [1:0] {
     MODE_NORMAL,
     MODE_SEEK,
@@ -72,8 +75,7 @@ module plane_lane_list #(
   logic [11:0]          last_line;
   logic [11:0]          last_index;
   logic [11:0]          frame_last;
-  logic [1:0]           owed;
-  logic                 arrived;
+  logic [OWED_BITS-1:0] owed;
 
   logic                 is_word;
   logic                 first_word;
@@ -142,8 +144,8 @@ module plane_lane_list #(
   // waits, the lane takes no first word in the cycle of a line start, which
   // judges again. While the lane owes frames, only the first segment of the
   // frame that it waits for may fit.
-  assign arrival_fits = (owed == 2'd0) ? (scan_above | scan_zero) :
-                                         ((owed == 2'd1) & scan_first & scan_above);
+  assign arrival_fits = (owed == '0) ? (scan_above | scan_zero) :
+                                      ((owed == OWED_BITS'(1)) & scan_first & scan_above);
   assign first_hold   = choosing | (waiting & (~arrival_judged | line_judged));
   assign refuse_word  = waiting & arrival_judged & ~line_judged & ~arrival_fits;
 
@@ -271,7 +273,7 @@ module plane_lane_list #(
       compared    <= 1'b0;
       scan_seg    <= restart_point;
       choice_next <= {1'b0, line_index} + 13'd1;
-      skipping    <= frame_start | (owed != 2'd0);
+      skipping    <= frame_start | (owed != '0);
       entered     <= 1'b0;
       zero_passed <= 1'b0;
       behind_zero <= 1'b0;
@@ -312,15 +314,18 @@ module plane_lane_list #(
   //
   // Count the frames of the map stream that the lane owes: after a frame
   // start that is not corrected, the current frame's segments begin at the
-  // next segment that begins a frame. When an aligned lane still owes a frame
-  // at the next frame start and no segment has arrived since the one before,
-  // the map is a frame behind, and the lane owes one more, up to three.
+  // next segment that begins a frame. Each later frame start that finds an
+  // aligned lane still owing adds one, up to 255, whatever has arrived
+  // meanwhile, and each segment that begins a frame and arrives while the
+  // lane waits takes one off; a waiting lane takes no first word in the
+  // cycle of a line start, so the two never meet. Segments are listed only
+  // while the lane owes one frame at most, so a pick that finds a listed
+  // segment that begins a frame clears the count.
   assign frame_judged = line_judged & frame_start;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       owed       <= '0;
-      arrived    <= 1'b0;
       last_line  <= '0;
       last_index <= '0;
       frame_last <= '0;
@@ -333,30 +338,24 @@ module plane_lane_list #(
         frame_last <= last_index;
       end
 
-      if (frame_judged) begin
-        arrived <= 1'b0;
-      end else if (arrival_taken) begin
-        arrived <= 1'b1;
-      end
-
       if (arrival_taken) begin
         last_line <= wr_line;
       end
 
       if (frame_judged) begin
         if (line_corrected) begin
-          owed <= 2'd0;
-        end else if ((mode == MODE_NORMAL) & (owed != 2'd0) & ~arrived) begin
-          owed <= owed + 2'(owed != 2'd3);
+          owed <= '0;
+        end else if ((mode == MODE_NORMAL) & (owed != '0)) begin
+          owed <= owed + OWED_BITS'(owed != '1);
         end else begin
-          owed <= 2'd1;
+          owed <= OWED_BITS'(1);
         end
       end else if (line_judged & line_corrected) begin
-        owed <= 2'd0;
+        owed <= '0;
       end else if (decided & ~line_judged & skipping & entered) begin
-        owed <= 2'd0;
-      end else if (waiting & arrival_taken & scan_first & (owed != 2'd0)) begin
-        owed <= owed - 2'd1;
+        owed <= '0;
+      end else if (waiting & arrival_taken & scan_first & (owed != '0)) begin
+        owed <= owed - OWED_BITS'(1);
       end
     end
   end

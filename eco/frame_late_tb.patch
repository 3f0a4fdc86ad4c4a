diff --git a/tb/bench_cases.svh b/tb/bench_cases.svh
index f90647d..0c6bed6 100644
--- a/tb/bench_cases.svh
+++ b/tb/bench_cases.svh
@@ -20,6 +20,7 @@ class line_plan;
   bit irregular;
   bit sync_idle;
   bit hold;
+  bit full_lists;
   int first_beat;
   int gray;
   int gap;
@@ -46,6 +47,7 @@ class record_plan;
   int start;
   int words;
   int gate;
+  int delay;
   bit hold;
   int pause_at;
   int pause_until;
@@ -56,7 +58,7 @@ class bench_cases;
   string name;
   int lanes;
   bit [31:0] register_words[0:8191];
-  bit [67:0] map_words[0:65535];
+  bit [67:0] map_words[0:262143];
   bit [63:0] record_words[0:1023];
   bit [63:0] line_words[0:65535];
   bit [63:0] symbol_words[0:65535];
@@ -101,6 +103,7 @@ class bench_cases;
       record.words = first[39:24];
       record.gate = first[23:8];
       record.hold = first[0];
+      record.delay = second[63:48];
       record.pause_at = second[47:32];
       record.pause_until = second[31:16];
       record.stall_at = second[15:0];
@@ -120,6 +123,7 @@ class bench_cases;
       line.irregular = head[51];
       line.sync_idle = head[52];
       line.hold = head[53];
+      line.full_lists = head[54];
       line.gap = head[47:32];
       line.beats = head[31:16];
       line.wait_records = head[15:0];
diff --git a/tb/bench_state.svh b/tb/bench_state.svh
index fc2c7b6..0a134ac 100644
--- a/tb/bench_state.svh
+++ b/tb/bench_state.svh
@@ -9,6 +9,7 @@ class bench_state;
   int lines_released = 0;
   bit pause_released = 0;
   int lines_started = 0;
+  realtime line_start_time[$];
   int lines_ended = 0;
   int lines_checked = 0;
   int errors = 0;
diff --git a/tb/dmr_tb.sv b/tb/dmr_tb.sv
index 13f8212..714c0be 100644
--- a/tb/dmr_tb.sv
+++ b/tb/dmr_tb.sv
@@ -103,8 +103,8 @@ module dmr_tb #(
 
   // Watchdog at about one and a half times the longest run
   initial begin
-    #1600us;
-    $display("BENCH FAIL watchdog: run %s did not finish in 1.6 ms of simulated time", test);
+    #3600us;
+    $display("BENCH FAIL watchdog: run %s did not finish in 3.6 ms of simulated time", test);
     $finish;
   end
 
@@ -1032,14 +1032,11 @@ module dmr_tb #(
     end
   endtask
 
-  // At the start of a frame's last line whose record is lost, the next frame's records must fill the lane
-  // lists, which holds the map port
+  // At the start of a line that the plan marks, a frame's last line whose record is lost, the next frame's
+  // records must fill the lane lists, which holds the map port
   task automatic watch_full_lists(int first);
     for (int i = first; i < cases.lines.size(); i++) begin
-      bit lost = !cases.lines[i].vsync && (i + 1 == cases.lines.size() || cases.lines[i + 1].vsync);
-      foreach (cases.lines[i].lanes[k])
-        lost &= cases.lines[i].lanes[k].block < 0;
-      if (!lost)
+      if (!cases.lines[i].full_lists)
         continue;
       while (env.state.lines_started <= i)
         @(negedge pixels.clk);
diff --git a/tb/map_source.svh b/tb/map_source.svh
index 9cc8fea..1e57309 100644
--- a/tb/map_source.svh
+++ b/tb/map_source.svh
@@ -62,6 +62,17 @@ class map_source;
         idle();
         @(negedge vif.clk);
       end
+
+      // Hold the stream for the record's delay, counted from the first beat of its gate line
+      if (record.delay != 0) begin
+        if (record.gate == 16'hFFFF)
+          state.error($sformatf("bench: record %0d has a delay but no gate line", r));
+        else
+          while ($realtime < state.line_start_time[record.gate] + record.delay * state.core_period) begin
+            idle();
+            @(negedge vif.clk);
+          end
+      end
       if (record.hold)
         holds++;
       for (int w = 0; w < record.words; w++) begin
diff --git a/tb/pixel_source.svh b/tb/pixel_source.svh
index 7f5a828..3ff56fe 100644
--- a/tb/pixel_source.svh
+++ b/tb/pixel_source.svh
@@ -147,6 +147,7 @@ class pixel_source;
       plan = cases.lines[line];
       if (beat == 0) begin
         state.lines_started++;
+        state.line_start_time.push_back($realtime + state.core_period / 2.0);
         output_check.line_started(line, $realtime + state.core_period / 2.0);
         note_lead();
       end

diff --git a/tb/dmr_tb.sv b/tb/dmr_tb.sv
index 714c0be..970d9a9 100644
--- a/tb/dmr_tb.sv
+++ b/tb/dmr_tb.sv
@@ -1001,6 +1001,15 @@ module dmr_tb #(
     ring_reset_after_write();
   endtask
 
+  // Four-lane derivative: one frame from empty lane buffers, then stops of the map stream across whole frames
+  task automatic run_four_stall();
+    common_start();
+    env.wait_lines_checked(frame_line(1));
+    env.core_cycles(20);
+    check_no_underflow();
+    recovery_frames(frame_line(1));
+  endtask
+
   // Read the sticky flags when no line may have underflowed
   task automatic check_no_underflow();
     if (pixels.underflow !== 1'b0)
@@ -1010,21 +1019,22 @@ module dmr_tb #(
   endtask
 
   // Frames of late, damaged, stray and lost records and of lines close behind an underflow, from the plan's line
-  // `first` on. Each frame is held until the flags and pulses of the frame before have been checked.
+  // `first` on. Each held frame is held until the flags and pulses of the frames before have been checked. Frames
+  // that are not held follow the frame before at their own timing, and are checked with it.
   task automatic recovery_frames(int first);
     int starts[$];
+    if (!cases.lines[first].vsync || !cases.lines[first].hold)
+      env.state.error($sformatf("bench: recovery frames start at plan line %0d, which is no held frame start", first));
     for (int i = first; i < cases.lines.size(); i++)
-      if (cases.lines[i].vsync && cases.lines[i].first_beat == 0)
+      if (cases.lines[i].vsync && cases.lines[i].first_beat == 0 && cases.lines[i].hold)
         starts.push_back(i);
     fork
       watch_full_lists(first);
     join_none
     foreach (starts[f]) begin
       int last = (f + 1 < starts.size()) ? starts[f + 1] - 1 : cases.lines.size() - 1;
-      if (!cases.lines[starts[f]].hold)
-        env.state.error($sformatf("bench: recovery frame %0d does not start held", cases.lines[starts[f]].frame));
-      $display("[%0t ns] recovery: frame %0d released, plan lines %0d to %0d", $realtime,
-               cases.lines[starts[f]].frame, starts[f], last);
+      $display("[%0t ns] recovery: frames %0d to %0d released, plan lines %0d to %0d", $realtime,
+               cases.lines[starts[f]].frame, cases.lines[last].frame, starts[f], last);
       env.state.lines_released++;
       env.wait_lines_checked(last + 1);
       env.core_cycles(40);
@@ -1076,8 +1086,8 @@ module dmr_tb #(
       if (i > first && !line.continued && (line.back_to_back || line.gap < 10))
         check_distance(i);
     end
-    $display("[%0t ns] recovery: frame %0d, underflowing lines by plane %0d %0d %0d %0d", $realtime,
-             cases.lines[first].frame, expected[0], expected[1], expected[2], expected[3]);
+    $display("[%0t ns] recovery: frames %0d to %0d, underflowing lines by plane %0d %0d %0d %0d", $realtime,
+             cases.lines[first].frame, cases.lines[last].frame, expected[0], expected[1], expected[2], expected[3]);
     if (planes != 0)
       check_underflow_flags(planes, overrun);
     else
@@ -1212,6 +1222,7 @@ module dmr_tb #(
       "wide": run_wide();
       "overrun": run_overrun();
       "four": run_four();
+      "four_stall": run_four_stall();
       default: env.state.error({"unknown run ", test});
     endcase
     if (env.mapper.stalls_seen != env.mapper.stalls_expected)
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 9180fb1..8195449 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -10,11 +10,11 @@ period="${PERIOD_NS:-6.45}"
 seeds=(${SEEDS:-})
 kit=/opt/pdk/ihp-sg13g2/libs.ref
 
-# The four-lane derivative has one run of its own, and every other run is made for two lanes
+# The four-lane derivative has two runs of its own, and every other run is made for two lanes
 if [ "$lanes" = 2 ]; then
   runs=(${RUNS:-workload dense reset_core reset_map faults underflow ring codes credits abort wide overrun})
 else
-  runs=(${RUNS:-four})
+  runs=(${RUNS:-four four_stall})
 fi
 
 # Collect the sources

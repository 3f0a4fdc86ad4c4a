diff --git a/tb/bench_cases.svh b/tb/bench_cases.svh
index 2a92fec..f90647d 100644
--- a/tb/bench_cases.svh
+++ b/tb/bench_cases.svh
@@ -56,7 +56,7 @@ class bench_cases;
   string name;
   int lanes;
   bit [31:0] register_words[0:8191];
-  bit [67:0] map_words[0:32767];
+  bit [67:0] map_words[0:65535];
   bit [63:0] record_words[0:1023];
   bit [63:0] line_words[0:65535];
   bit [63:0] symbol_words[0:65535];
diff --git a/tb/dmr_tb.sv b/tb/dmr_tb.sv
index e41ba14..13f8212 100644
--- a/tb/dmr_tb.sv
+++ b/tb/dmr_tb.sv
@@ -164,7 +164,7 @@ module dmr_tb #(
   task automatic run_workload();
     common_start();
     wait_all_lines();
-    report_line_cycles();
+    report_line_cycles(cases.lines.size() - 1);
     report_latency();
     if (env.state.lead_lines < 0)
       env.state.error("the map port never held a word back, so the lane buffers never filled");
@@ -172,9 +172,10 @@ module dmr_tb #(
       figures.push_back($sformatf("lead_lines %0d", env.state.lead_lines));
   endtask
 
-  // Mean cycles between the first output beats of successive lines, over the last 8 lines or as many as there are
-  task automatic report_line_cycles();
-    int count = cases.lines.size();
+  // Mean cycles between the first output beats of successive lines, over the 8 lines up to the plan's line
+  // `last` or as many as there are
+  task automatic report_line_cycles(int last);
+    int count = last + 1;
     int spans = (count > 8) ? 8 : count - 1;
     if (spans < 1 || !env.output_check.line_output_cycle.exists(count - 1 - spans) ||
         !env.output_check.line_output_cycle.exists(count - 1)) begin
@@ -427,6 +428,7 @@ module dmr_tb #(
     ring_forwarding();
     ring_core_reset();
     ring_reset_in_frame();
+    ring_reset_after_write();
   endtask
 
   // Plan index of the first line of a frame
@@ -872,20 +874,20 @@ module dmr_tb #(
 
   // Map far ahead, each lane in turn the first to run out of bank credits
   task automatic run_credits();
-    int unaligned = 0;
+    int waiting = 0;
     realtime began;
     common_start();
     foreach (cases.lines[i])
       if (cases.lines[i].vsync && cases.lines[i].frame == 1)
-        unaligned = i;
-    env.wait_lines_started(unaligned + 1);
+        waiting = i + 1;
+    env.wait_lines_started(waiting + 1);
 
     // Every lane drops the records that follow and returns all that they were charged, so the map never waits long
     began = $realtime;
     while (env.state.records_done < cases.records.size() && $realtime < began + 150us)
       @(negedge pixels.clk);
     if (env.state.records_done < cases.records.size()) begin
-      env.state.error($sformatf("%0d of %0d records sent 150 us after the frame start with no line 0 segment",
+      env.state.error($sformatf("%0d of %0d records sent 150 us after the lanes began to wait for a segment",
                                 env.state.records_done, cases.records.size()));
       return;
     end
@@ -977,19 +979,207 @@ module dmr_tb #(
     $display("[%0t ns] ring: plane G ENABLE written 1 in frame 2, which ends at an overrun frame start", $realtime);
     env.load_registers(2);
     check_control(2, 'h1);
-    wait_all_lines();
+    env.wait_lines_checked(frame_line(4));
+    env.core_cycles(20);
     check_underflow_flags(4'b1111, 1'b1);
     env.check_register(16'h1002, 4);
     check_control(2, 'h3);
     report_off_latency();
+    recovery_frames(frame_line(4));
   endtask
 
-  // Four-lane derivative at 3,840 pixels and a beat every cycle
+  // Four-lane derivative at 3,840 pixels and a beat every cycle, then the recovery frames and the ring resets
+  // after a write's byte 5
   task automatic run_four();
     common_start();
-    wait_all_lines();
-    report_line_cycles();
+    env.wait_lines_checked(frame_line(1));
+    report_line_cycles(frame_line(1) - 1);
     report_latency();
+    env.core_cycles(20);
+    check_no_underflow();
+    recovery_frames(frame_line(1));
+    ring_reset_after_write();
+  endtask
+
+  // Read the sticky flags when no line may have underflowed
+  task automatic check_no_underflow();
+    if (pixels.underflow !== 1'b0)
+      env.state.error("pix_underflow set with no underflow planned");
+    env.check_register(16'h1001, 0);
+    env.check_register(16'h1000, 0, 'h5);
+  endtask
+
+  // Frames of late, damaged, stray and lost records and of lines close behind an underflow, from the plan's line
+  // `first` on. Each frame is held until the flags and pulses of the frame before have been checked.
+  task automatic recovery_frames(int first);
+    int starts[$];
+    for (int i = first; i < cases.lines.size(); i++)
+      if (cases.lines[i].vsync && cases.lines[i].first_beat == 0)
+        starts.push_back(i);
+    fork
+      watch_full_lists(first);
+    join_none
+    foreach (starts[f]) begin
+      int last = (f + 1 < starts.size()) ? starts[f + 1] - 1 : cases.lines.size() - 1;
+      if (!cases.lines[starts[f]].hold)
+        env.state.error($sformatf("bench: recovery frame %0d does not start held", cases.lines[starts[f]].frame));
+      $display("[%0t ns] recovery: frame %0d released, plan lines %0d to %0d", $realtime,
+               cases.lines[starts[f]].frame, starts[f], last);
+      env.state.lines_released++;
+      env.wait_lines_checked(last + 1);
+      env.core_cycles(40);
+      check_recovery_lines(starts[f], last);
+    end
+  endtask
+
+  // At the start of a frame's last line whose record is lost, the next frame's records must fill the lane
+  // lists, which holds the map port
+  task automatic watch_full_lists(int first);
+    for (int i = first; i < cases.lines.size(); i++) begin
+      bit lost = !cases.lines[i].vsync && (i + 1 == cases.lines.size() || cases.lines[i + 1].vsync);
+      foreach (cases.lines[i].lanes[k])
+        lost &= cases.lines[i].lanes[k].block < 0;
+      if (!lost)
+        continue;
+      while (env.state.lines_started <= i)
+        @(negedge pixels.clk);
+      if (map.tvalid === 1'b1 && map.tready !== 1'b1)
+        $display("[%0t ns] recovery: frame %0d line %0d starts without its record, with the map port held", $realtime,
+                 cases.lines[i].frame, cases.lines[i].index);
+      else
+        env.state.error($sformatf("bench: the map port takes words as frame %0d line %0d starts, so the lane lists are not full",
+                                  cases.lines[i].frame, cases.lines[i].index));
+    end
+  endtask
+
+  // Compare the sticky flags with the planes that the plan's lines first to last underflow in. Lines that
+  // the plan puts close behind the line before must have come exactly then.
+  task automatic check_recovery_lines(int first, int last);
+    bit [3:0] planes = '0;
+    bit overrun = 1'b0;
+    int expected[4] = '{0, 0, 0, 0};
+    for (int i = first; i <= last; i++) begin
+      line_plan line = cases.lines[i];
+      int codes = line.beats * 4 / LANES;
+      overrun |= line.has_overrun();
+      for (int p = 0; p < 4; p++) begin
+        bit hit = line.has_overrun();
+        for (int k = 0; k < LANES; k++) begin
+          lane_outcome outcome = line.lanes[LANES * p + k];
+          if (outcome.low != outcome.high)
+            env.state.error($sformatf("bench: the plan leaves frame %0d line %0d lane %0d open", line.frame, line.index,
+                                      LANES * p + k));
+          hit |= outcome.counted && outcome.low < codes;
+        end
+        if (hit) begin
+          planes[p] = 1'b1;
+          expected[p]++;
+        end
+      end
+      if (i > first && !line.continued && (line.back_to_back || line.gap < 10))
+        check_distance(i);
+    end
+    $display("[%0t ns] recovery: frame %0d, underflowing lines by plane %0d %0d %0d %0d", $realtime,
+             cases.lines[first].frame, expected[0], expected[1], expected[2], expected[3]);
+    if (planes != 0)
+      check_underflow_flags(planes, overrun);
+    else
+      check_no_underflow();
+  endtask
+
+  // Cycles from a line's last beat to the next line's first beat, which the plan sets by the gap
+  task automatic check_distance(int index);
+    line_plan line = cases.lines[index];
+    int planned = line.back_to_back ? line.spacing : ((line.gap > 1) ? line.gap : 1) + 1;
+    int measured = -1;
+    if (env.output_check.first_beat_time.exists(index) && env.output_check.last_beat_time.exists(index - 1))
+      measured = $rtoi((env.output_check.first_beat_time[index] - env.output_check.last_beat_time[index - 1]) /
+                       core_period + 0.5);
+    if (measured != planned)
+      env.state.error($sformatf("bench: frame %0d line %0d came %0d cycles after the line before, planned %0d",
+                                line.frame, line.index, measured, planned));
+    else
+      $display("[%0t ns] recovery: frame %0d line %0d came %0d cycles after the last beat of the line before", $realtime,
+               line.frame, line.index, measured);
+  endtask
+
+  // Ring resets swept across the four core cycles after the ring edge that samples a write's byte 5: 0.5 ns
+  // after that edge, then on each of the next four core edges and 1.6, 3.2 and 4.8 ns after it. The write must
+  // complete in the core domain whatever the reset does, and the first read after the reset must return its
+  // value. Every other step adds a read before the write, so that the write toggles the request both ways.
+  task automatic ring_reset_after_write();
+    int targets[2] = '{'h0C79, 'h1004};
+    int others[$];
+    int active_lines = env.shadow.active_lines;
+    realtime phase;
+    @(posedge pixels.clk);
+    phase = $realtime;
+    $display("[%0t ns] ring: resets after the byte 5 of writes to 0C79 and 1004", $realtime);
+    foreach (targets[t]) begin
+      int target = targets[t];
+      for (int step = 0; step < 17; step++) begin
+        int old_value = pattern(target, 40 + 2 * step) & 'hFFF;
+        int new_value = pattern(target, 41 + 2 * step) & 'hFFF;
+        realtime sample;
+        realtime delay;
+        realtime first_edge;
+        int cycle = (step + 3) / 4 - 1;
+        realtime offset = 1.6 * ((step + 3) % 4);
+        int tag;
+        int value;
+        if (new_value == old_value)
+          new_value = (new_value + 1) & 'hFFF;
+        env.write_register(target, old_value);
+        if (step % 2 == 1)
+          env.check_register(target, old_value);
+
+        // Post the write on a ring falling edge with nothing queued, so that byte 5 is sampled 7.5 ring cycles later
+        while (env.host.transmit.size() != 0)
+          @(negedge ring.clk);
+        @(negedge ring.clk);
+        #1;
+        sample = $realtime - 1.0 + 7.5 * RING_PERIOD;
+        tag = env.host.post(1'b1, target, new_value);
+        first_edge = phase + ($floor((sample - phase) / core_period) + 1) * core_period;
+        delay = (step == 0) ? 0.5 : first_edge - sample + cycle * core_period + offset;
+        #(sample - 0.5 - $realtime);
+        if (ring.in_frame !== 1'b1 || ring.in_data !== new_value[7:0])
+          env.state.error($sformatf("bench: byte 5 of the write to %04h is not at the ring input before its edge",
+                                    target));
+
+        // Reset the ring for about 50 core cycles, and read once the node has left reset
+        #(sample + delay - $realtime);
+        ring.rst_n = 1'b0;
+        env.host.transmit.delete();
+        #(50 * core_period);
+        @(posedge ring.clk);
+        #1 ring.rst_n = 1'b1;
+        env.host.cycles(2);
+        #1;
+        env.read_register(target, value);
+        if (value != new_value)
+          env.state.error($sformatf("write %04h = %04h with a ring reset %0.2f ns after its byte 5 reads back %04h",
+                                    target, new_value, delay, value));
+        else
+          env.output_check.end_write(tag, 1'b1, $realtime);
+        if (step == 0)
+          $display("[%0t ns] ring: reset %0.2f ns after byte 5, %04h reads %04h, written %04h",
+                   $realtime, delay, target, value, new_value);
+        else
+          $display("[%0t ns] ring: reset %0.2f ns after byte 5, %0.1f ns after core edge %0d, %04h reads %04h, written %04h",
+                   $realtime, delay, offset, cycle + 1, target, value, new_value);
+      end
+
+      // Nothing else may have changed
+      others = '{'h0079, 'h0479, 'h0879, 'h0CB0, 'h1004, 'h1005, 'h1006, 'h1007};
+      for (int s = 0; s < 32; s++)
+        others.push_back('h0C60 + s);
+      env.check_all(others);
+      $display("[%0t ns] ring: resets after byte 5 of writes to %04h done, %0d neighbouring registers read back",
+               $realtime, target, others.size());
+    end
+    env.write_register(16'h1004, active_lines);
+    env.check_register(16'h1004, active_lines);
   endtask
 
   initial begin
diff --git a/tb/pixel_checker.svh b/tb/pixel_checker.svh
index f64b3fc..a5a0e39 100644
--- a/tb/pixel_checker.svh
+++ b/tb/pixel_checker.svh
@@ -50,6 +50,8 @@ class pixel_checker;
   longint first_input_cycle;
   longint first_output_cycle;
   longint line_output_cycle[int];
+  realtime first_beat_time[int];
+  realtime last_beat_time[int];
   bit flag_error_reported = 0;
   int flag_checks = 0;
   int sideband_mismatches = 0;
@@ -265,10 +267,13 @@ class pixel_checker;
     end
   endfunction
 
-  // Allow the flag once the first beat that may underflow is sampled
+  // Allow the flag once the first beat that may underflow is sampled, and note when each line's beats came
   function void beat_sampled(int index, int beat);
     if (index == allow_line && beat >= allow_beat)
       underflow_allowed = 1'b1;
+    if (!first_beat_time.exists(index))
+      first_beat_time[index] = $realtime;
+    last_beat_time[index] = $realtime;
   endfunction
 
   function void push(pixel_entry entry);

diff --git a/tb/bench_cases.svh b/tb/bench_cases.svh
index 1e88f63..2a92fec 100644
--- a/tb/bench_cases.svh
+++ b/tb/bench_cases.svh
@@ -1,5 +1,9 @@
 // Generated case files of one run
 
+`ifndef DMR_CASES
+`define DMR_CASES "tests/cases/"
+`endif
+
 class lane_outcome;
   int block;
   int low;
@@ -24,11 +28,18 @@ class line_plan;
   int spacing;
   int width;
   int overrun;
+  bit [3:0] off;
+  bit [3:0] either;
   lane_outcome lanes[];
 
   function bit has_overrun();
     return overrun != 'hFFFF;
   endfunction
+
+  // Correction enable of a plane in the line's frame: 0 off, 1 on, 2 either
+  function int control(int plane);
+    return either[plane] ? 2 : off[plane] ? 0 : 1;
+  endfunction
 endclass
 
 class record_plan;
@@ -60,7 +71,7 @@ class bench_cases;
 
   // Read every file, or return 0 with the reason printed
   function bit load();
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {`DMR_CASES, name, "/"};
     int stride = 3 + 4 * lanes;
     $readmemh({folder, "registers.hex"}, register_words);
     $readmemh({folder, "map.hex"}, map_words);
@@ -68,11 +79,11 @@ class bench_cases;
     $readmemh({folder, "lines.hex"}, line_words);
     $readmemh({folder, "symbols.hex"}, symbol_words);
     if (map_words[0] == 0 || line_words[0] == 0) begin
-      $display("BENCH ERROR tests/cases/%s has no map words or no lines", name);
+      $display("BENCH ERROR %s has no map words or no lines", folder);
       return 0;
     end
     if (line_words[2][55:48] != lanes) begin
-      $display("BENCH ERROR tests/cases/%s was made for %0d lanes, the bench is built for %0d", name,
+      $display("BENCH ERROR %s was made for %0d lanes, the bench is built for %0d", folder,
                line_words[2][55:48], lanes);
       return 0;
     end
@@ -118,6 +129,8 @@ class bench_cases;
       line.index = where[11:0];
       line.width = shape[31:16];
       line.overrun = shape[15:0];
+      line.off = shape[35:32];
+      line.either = shape[39:36];
       line.lanes = new[4 * lanes];
       for (int lane = 0; lane < 4 * lanes; lane++) begin
         bit [63:0] word = line_words[4 + stride * i + lane];
diff --git a/tb/dmr_tb.sv b/tb/dmr_tb.sv
index 9240091..e41ba14 100644
--- a/tb/dmr_tb.sv
+++ b/tb/dmr_tb.sv
@@ -2,6 +2,10 @@
 
 `timescale 1ns/1ps
 
+`ifndef DMR_CASES
+`define DMR_CASES "tests/cases/"
+`endif
+
 module dmr_tb #(
   parameter int LANES = dmr_config_pkg::LANES
 );
@@ -108,7 +112,7 @@ module dmr_tb #(
   function automatic int check_vectors();
     bit [191:0] vectors[0:4096];
     int failures = 0;
-    $readmemh("tests/cases/correction/vectors.hex", vectors);
+    $readmemh({`DMR_CASES, "correction/vectors.hex"}, vectors);
     for (int i = 1; i <= vectors[0]; i++) begin
       bit [191:0] v = vectors[i];
       int column[4];
@@ -206,17 +210,25 @@ module dmr_tb #(
     report_latency();
   endtask
 
-  // Core reset alone, in mid-line and mid-record
+  // Core reset alone, in mid-line and mid-record, with the correction off in planes W and B
   task automatic run_reset_core();
     int accepted;
+    int tag;
+    int status;
+    int value;
     realtime released;
     common_start();
-    while (!(env.source.line == 3 && env.source.beat > cases.lines[3].beats / 2))
+    env.wait_lines_started(2);
+    $display("[%0t ns] ring: planes W and B run frame 0 with the correction off", $realtime);
+    check_control(0, 'h0);
+    check_control(1, 'h3);
+    check_control(3, 'h0);
+
+    // Post a write of plane W's CONTROL twenty beats ahead of the reset point, whose byte 5 then arrives on the
+    // first ring rising edge after the reset ends
+    while (!(env.source.line == 3 && env.source.beat >= cases.lines[3].beats / 2 - 20))
       @(posedge pixels.clk);
-    accepted = env.mapper.words_sent;
-    $display("[%0t ns] core reset in line 3 beat %0d, %0d map words sent", $realtime, cases.lines[3].beats / 2,
-             accepted);
-    env.core_reset(20);
+    reset_under_control_write(20, tag);
     released = $realtime;
     accepted = env.mapper.words_sent;
     while (env.mapper.words_sent == accepted && $realtime < released + 2000.0)
@@ -226,9 +238,41 @@ module dmr_tb #(
     else
       $display("[%0t ns] first map word after the core reset accepted %0.1f map cycles after its end", $realtime,
                ($realtime - released) / MAP_PERIOD);
+
+    // The write's effect agrees with its answer, and it is taken back so that the frames after the reset are
+    // corrected in every plane
+    env.host.collect(tag, 40, status, value);
+    $display("[%0t ns] ring: plane W CONTROL write on the first ring edge after the core reset answered %02h",
+             $realtime, status);
+    if (status != 1 && status != 2)
+      env.state.error($sformatf("CONTROL write at the end of the core reset answered %02h", status));
+    check_control(0, (status == 1) ? 'h2 : 'h3);
+    if (status == 1)
+      env.write_register(16'h00B0, 1);
+    for (int plane = 0; plane < 4; plane++)
+      check_control(plane, 'h3);
     env.load_registers(1);
     env.state.holds_released++;
     wait_all_lines();
+    report_off_latency();
+  endtask
+
+  // Core reset of some cycles that ends in the core cycle before the byte 5 of a write of plane W's CONTROL is
+  // sampled. The write is posted first, since the reset is shorter than a ring frame.
+  task automatic reset_under_control_write(int cycles, output int tag);
+    realtime arrival;
+    @(negedge ring.clk);
+    #1;
+    arrival = $realtime - 1.0 + 7.5 * RING_PERIOD;
+    tag = env.host.post(1'b1, 16'h00B0, 16'h0000);
+    @(posedge pixels.clk);
+    while ($realtime + (cycles + 2) * core_period + 1.0 < arrival)
+      @(posedge pixels.clk);
+    $display("[%0t ns] core reset in line %0d beat %0d, %0d map words sent", $realtime, env.source.line,
+             env.source.beat, env.mapper.words_sent);
+    env.core_reset(cycles);
+    $display("[%0t ns] core reset released %0.1f ns before byte 5 of the CONTROL write arrives", $realtime,
+             arrival - $realtime);
   endtask
 
   // Map reset alone, in mid-record
@@ -275,9 +319,30 @@ module dmr_tb #(
     env.pixels_enabled = 1'b0;
     check_underflow_flags(4'b1111);
     env.pixels_enabled = 1'b1;
-    wait_all_lines();
+    env.wait_lines_checked(frame_line(1));
+    env.core_cycles(20);
     if (pixels.underflow !== 1'b0)
       env.state.error("pix_underflow set after the recovery lines");
+
+    // Plane W off for frame 1, in which its lanes run short and underflow alone
+    $display("[%0t ns] ring: plane W ENABLE written 0 before frame 1, whose W segments are short", $realtime);
+    env.load_registers(1);
+    env.state.holds_released++;
+    env.wait_lines_checked(frame_line(2));
+    env.core_cycles(40);
+    check_control(0, 'h0);
+    check_underflow_flags(4'b0001);
+
+    // Frame 2 is corrected in plane W from its first beat, on the lanes' own alignment
+    $display("[%0t ns] ring: plane W ENABLE written 1 before frame 2", $realtime);
+    env.load_registers(2);
+    check_control(0, 'h1);
+    env.state.holds_released++;
+    wait_all_lines();
+    check_control(0, 'h3);
+    if (pixels.underflow !== 1'b0)
+      env.state.error("pix_underflow set after frame 2, which plane W corrects again");
+    report_off_latency();
   endtask
 
   // Read the sticky flags, clear them by a write and read again
@@ -348,9 +413,15 @@ module dmr_tb #(
     env.check_register(16'h1000, 2);
     env.state.holds_released++;
     env.pixels_enabled = 1'b1;
-    wait_all_lines();
+    env.wait_lines_checked(frame_line(3));
+    env.core_cycles(20);
     env.check_register(16'h1002, 3);
 
+    ring_control();
+    ring_control_sweep();
+    wait_all_lines();
+    report_off_latency();
+
     ring_register_map();
     ring_test_mode();
     ring_forwarding();
@@ -358,6 +429,198 @@ module dmr_tb #(
     ring_reset_in_frame();
   endtask
 
+  // Plan index of the first line of a frame
+  function automatic int frame_line(int frame);
+    foreach (cases.lines[i])
+      if (cases.lines[i].frame == frame && cases.lines[i].vsync)
+        return i;
+    env.state.error($sformatf("bench: the plan has no frame %0d", frame));
+    return 0;
+  endfunction
+
+  // Read a plane's CONTROL, which the shadow must expect too
+  task automatic check_control(int plane, int expected);
+    int address = (plane << 10) | register_shadow::CONTROL;
+    if (env.shadow.read(address) != expected)
+      env.state.error($sformatf("bench: plane %0d CONTROL should read %0h, the shadow has %0h", plane, expected,
+                                env.shadow.read(address)));
+    env.check_register(address, expected);
+    $display("[%0t ns] ring: plane %0d CONTROL read, expected %0h (ENABLE %0d, ENABLED %0d)", $realtime, plane,
+             expected, expected & 1, expected >> 1);
+  endtask
+
+  task automatic report_off_latency();
+    if (env.output_check.off_latency < 0)
+      env.state.error("no frame with the correction off left the output");
+    else
+      figure("off_latency_cycles", env.output_check.off_latency);
+    $display("[%0t ns] pixels: %0d subpixels checked as 4 * gray in frames with the correction off", $realtime,
+             env.output_check.pixels_off);
+  endtask
+
+  // Wait for a line of the plan to end
+  task automatic wait_line_ended(int index);
+    while (env.state.lines_ended <= index)
+      @(negedge pixels.clk);
+  endtask
+
+  // Correction turned off and on again over short frames, by writes in mid-line and in vertical blanking. The
+  // record of each frame waits for the last line of the frame before, which retires the segments ahead of it.
+  task automatic ring_control();
+    int frame[7];
+    for (int f = 3; f < 7; f++)
+      frame[f] = frame_line(f);
+    $display("[%0t ns] ring: correction enable, plane R off and on again over frames 3 to 6", $realtime);
+    env.state.holds_released++;
+
+    // Plane R off in mid-line of frame 3, which stays corrected in its second corrected line too
+    env.wait_lines_started(frame[3] + 1);
+    env.core_cycles(20);
+    $display("[%0t ns] ring: plane R ENABLE written 0 in frame 3 line 0", $realtime);
+    env.load_registers(3);
+    check_control(1, 'h2);
+
+    // Frame 4 with plane R uncorrected and the other three corrected, and R on again in mid-line
+    wait_line_ended(frame[4] - 1);
+    env.state.holds_released++;
+    env.wait_lines_started(frame[4] + 1);
+    env.core_cycles(10);
+    check_control(1, 'h0);
+    $display("[%0t ns] ring: plane R CONTROL written FFFD in frame 4 line 0", $realtime);
+    env.load_registers(4);
+    check_control(1, 'h1);
+    check_control(0, 'h3);
+
+    // Frame 5 corrected in every plane, then R and G off in the vertical blanking after it
+    wait_line_ended(frame[5] - 1);
+    env.state.holds_released++;
+    env.wait_lines_started(frame[5] + 1);
+    env.core_cycles(10);
+    check_control(1, 'h3);
+    wait_line_ended(frame[6] - 1);
+    env.state.holds_released++;
+    env.core_cycles(20);
+    env.check_register(16'h1000, 2, 'h2);
+    $display("[%0t ns] ring: STATUS shows vertical blanking after frame 5", $realtime);
+    $display("[%0t ns] ring: planes R and G ENABLE written 0 in the vertical blanking after frame 5", $realtime);
+    env.load_registers(5);
+    check_control(1, 'h2);
+    check_control(2, 'h2);
+
+    // Frame 6 starts long after those writes, and no write reaches it
+    env.core_cycles(300);
+    env.state.lines_released++;
+    env.wait_lines_started(frame[6] + 1);
+    env.core_cycles(10);
+    check_control(1, 'h0);
+    check_control(2, 'h0);
+    check_control(3, 'h3);
+    wait_line_ended(frame[6] + 1);
+    env.load_registers(6);
+    check_control(2, 'h1);
+  endtask
+
+  // Frame starts swept across writes of plane R's ENABLE, a core cycle a step near byte 5 and ten cycles a step
+  // up to past the status byte. A frame that starts inside the write's window may take either value, the same
+  // in all its beats, and a read of CONTROL in that frame must show which one in ENABLED. Each read is answered
+  // during the next step, and the next write follows it by ten ring cycles, so that the read's status byte
+  // leaves before the next frame starts.
+  task automatic ring_control_sweep();
+    int starts[$];
+    int reads[$];
+    bit [31:0] words[$];
+    realtime windows[$];
+    realtime read_posted = 0;
+    int tally[4] = '{0, 0, 0, 0};
+    foreach (cases.lines[i])
+      if (cases.lines[i].vsync && cases.lines[i].either != 0)
+        starts.push_back(i);
+    $display("[%0t ns] ring: %0d frame starts swept across plane R ENABLE writes", $realtime, starts.size());
+
+    // Let the first records in behind the line that retired frame 6's segments
+    wait_line_ended(starts[0] - 1);
+    env.state.holds_released++;
+    foreach (starts[step]) begin
+      int index = starts[step];
+      int offset = (step < 9) ? step - 2 : 10 * step - 76;
+      realtime target;
+      int tag;
+      int status;
+      int value;
+      words.push_back(cases.register_write(cases.register_sets.size() - starts.size() + step, 0));
+
+      // Post the write on a ring falling edge once the frame waits only for its release, so that its byte 5
+      // arrives 7.5 ring cycles later
+      while (!env.source.held_for_release(index))
+        @(negedge pixels.clk);
+      do
+        @(negedge ring.clk);
+      while (env.host.transmit.size() != 0 || (step > 0 && $realtime < read_posted + 10 * RING_PERIOD));
+      #1;
+      target = $realtime - 1.0 + 7.5 * RING_PERIOD + offset * core_period;
+      tag = env.host.post(1'b1, words[step][31:16], words[step][15:0]);
+
+      // Release the frame on the rising edge that puts its first beat on the target. The source starts the
+      // line's gap at the next falling edge.
+      @(posedge pixels.clk);
+      while ($realtime + (cases.lines[index].gap + 1) * core_period < target - core_period / 2.0)
+        @(posedge pixels.clk);
+      #1 env.state.lines_released++;
+
+      // Read CONTROL once the frame's first beat is in, then settle the step before
+      while (env.state.lines_started <= index)
+        @(negedge pixels.clk);
+      read_posted = $realtime + env.host.transmit.size() * RING_PERIOD;
+      reads.push_back(env.host.post(1'b0, 16'h04B0, 16'd0));
+      if (step > 0)
+        sweep_step(step - 1, starts[step - 1], index, words[step - 1], reads[step - 1], windows[2 * step - 2],
+                   windows[2 * step - 1], tally);
+      env.host.collect(tag, 40, status, value);
+      if (status != 1)
+        env.state.error($sformatf("sweep step %0d: CONTROL write answered %02h", step, status));
+      windows.push_back(env.output_check.control_start[1]);
+      windows.push_back(env.output_check.control_end[1]);
+    end
+    env.wait_lines_checked(starts[$] + 1);
+    sweep_step(starts.size() - 1, starts[$], -1, words[$], reads[$], windows[$ - 1], windows[$], tally);
+    $display("[%0t ns] ring: sweep done, %0d frames before byte 5, %0d inside the window (%0d old, %0d new), %0d after the status byte",
+             $realtime, tally[0], tally[1] + tally[2], tally[1], tally[2], tally[3]);
+    if (tally[0] == 0 || tally[3] == 0)
+      env.state.error("the sweep has no frame start before byte 5 or none after the status byte");
+  endtask
+
+  // Compare a sweep step's read with the value that its frame's pixels took
+  task automatic sweep_step(int step, int index, int next, bit [31:0] word, int tag, realtime arrived, realtime left,
+                            ref int tally[4]);
+    realtime began = env.output_check.frame_sampled[index];
+    int took = env.output_check.frame_control(index, 1);
+    int status;
+    int value;
+    string place;
+    env.host.collect(tag, 40, status, value);
+    if (next >= 0 && env.host.answer_time.exists(tag) &&
+        env.host.answer_time[tag] >= env.output_check.frame_sampled[next])
+      env.state.error($sformatf("bench: sweep step %0d read answered after the next frame started", step));
+    if (began < arrived) begin
+      place = "before byte 5";
+      tally[0]++;
+    end else if (began > left) begin
+      place = "after the status byte";
+      tally[3]++;
+    end else begin
+      place = "inside the window";
+      tally[(took == word[0]) ? 2 : 1]++;
+    end
+    if (took < 0)
+      env.state.error($sformatf("sweep step %0d: no subpixel of plane R told corrected from uncorrected", step));
+    else if (status != 1 || value != (word[0] | (took << 1)))
+      env.state.error($sformatf("sweep step %0d: CONTROL read %0h (status %02h) in a frame that took ENABLE %0d, written %0d",
+                                step, value, status, took, word[0]));
+    $display("[%0t ns] ring: sweep step %0d, frame start %0.1f cycles after byte 5 (%0s, status byte left at %0.1f), frame took the %0s ENABLE %0d, ENABLED read %0d",
+             $realtime, step, (began - arrived) / core_period, place, (left - arrived) / core_period,
+             (took == word[0]) ? "new" : "old", took, (value >> 1) & 1);
+  endtask
+
   // Every register group of every plane and of the top
   task automatic ring_register_map();
     int addresses[$];
@@ -554,12 +817,12 @@ module dmr_tb #(
   task automatic check_reset_values(bit every = 1'b0);
     int addresses[$];
     int offsets[$] = '{'h000, 'h011, 'h03F, 'h040, 'h043, 'h044, 'h046, 'h060, 'h07F, 'h080, 'h08B, 'h090, 'h09B, 'h0A0,
-                       'h0AF};
+                       'h0AF, 'h0B0};
 
     // Read every plane register after a core reset, when nearly all of them held other values before it
     if (every) begin
       offsets.delete();
-      for (int offset = 0; offset < 'hB0; offset++)
+      for (int offset = 0; offset <= 'hB0; offset++)
         if (register_shadow::plane_register(offset))
           offsets.push_back(offset);
     end
@@ -698,10 +961,27 @@ module dmr_tb #(
       env.state.error("pix_underflow set after a line without overrun");
     env.state.holds_released++;
 
-    // A line start and a frame start carried by overrun beats
+    // A line start and a frame start carried by overrun beats, then plane G off from a frame that starts two
+    // cycles after the last beat of the frame before
+    env.wait_lines_started(frame_line(2));
+    env.core_cycles(100);
+    $display("[%0t ns] ring: plane G ENABLE written 0 in frame 1 line 1, which frame 2 follows straight on",
+             $realtime);
+    env.load_registers(1);
+    check_control(2, 'h2);
+
+    // Plane G on again from frame 3, which an overrun beat starts straight after frame 2
+    env.wait_lines_started(frame_line(3));
+    env.core_cycles(100);
+    check_control(2, 'h0);
+    $display("[%0t ns] ring: plane G ENABLE written 1 in frame 2, which ends at an overrun frame start", $realtime);
+    env.load_registers(2);
+    check_control(2, 'h1);
     wait_all_lines();
     check_underflow_flags(4'b1111, 1'b1);
-    env.check_register(16'h1002, 2);
+    env.check_register(16'h1002, 4);
+    check_control(2, 'h3);
+    report_off_latency();
   endtask
 
   // Four-lane derivative at 3,840 pixels and a beat every cycle
@@ -722,7 +1002,7 @@ module dmr_tb #(
     failures = check_vectors();
     cases = new(test, LANES);
     if (!cases.load()) begin
-      $display("BENCH FAIL cannot use tests/cases/%s", test);
+      $display("BENCH FAIL cannot use %s%s", `DMR_CASES, test);
       $finish;
     end
     $display("[%0t ns] %0d records, %0d lines, %0d register sets", $realtime, cases.records.size(), cases.lines.size(),
diff --git a/tb/pixel_checker.svh b/tb/pixel_checker.svh
index c054940..f64b3fc 100644
--- a/tb/pixel_checker.svh
+++ b/tb/pixel_checker.svh
@@ -14,6 +14,7 @@ typedef struct {
 typedef struct {
   int          plane;
   bit          top;
+  bit          control;
   int          address;
   int          old_value;
   plane_tables old_tables;
@@ -57,6 +58,18 @@ class pixel_checker;
   int lane_first_beat[string];
   longint lane_first_cycle[string];
 
+  // Correction enable: the last CONTROL write of each plane and the frames that it may reach
+  int control_old[4];
+  realtime control_start[4];
+  realtime control_end[4];
+  bit control_pending[4];
+  int frame_line = -1;
+  int frame_of[int];
+  realtime frame_sampled[int];
+  int frame_value[int];
+  longint pixels_off = 0;
+  int off_latency = -1;
+
   function new(virtual pixel_if port, bench_cases run_cases, bench_state shared, register_shadow registers,
                int lane_count);
     vif = port;
@@ -96,6 +109,8 @@ class pixel_checker;
     shadow.clear();
     writes.delete();
     foreach (old_tables[p]) old_tables[p] = null;
+    foreach (control_pending[p]) control_pending[p] = 1'b0;
+    frame_line = -1;
     clear_underflow();
   endfunction
 
@@ -119,7 +134,13 @@ class pixel_checker;
     entry.address = address;
     entry.old_value = shadow.read(address);
     entry.old_tables = null;
-    if (target < 4) begin
+    entry.control = target < 4 && (address & 'h3FF) == register_shadow::CONTROL;
+    if (entry.control) begin
+      control_old[target] = shadow.enable(target);
+      control_start[target] = arrived;
+      control_end[target] = arrived + 1.0e9;
+      control_pending[target] = 1'b1;
+    end else if (target < 4) begin
       entry.old_value = shadow.plane_values[target][address & 'h3FF];
       entry.old_tables = shadow.tables[target].copy();
       old_tables[target] = entry.old_tables;
@@ -138,7 +159,14 @@ class pixel_checker;
       return;
     entry = writes[tag];
     writes.delete(tag);
-    if (entry.plane < 4) begin
+    if (entry.control) begin
+      if (done) begin
+        control_end[entry.plane] = left;
+      end else begin
+        shadow.plane_values[entry.plane][register_shadow::CONTROL] = control_old[entry.plane];
+        control_pending[entry.plane] = 1'b0;
+      end
+    end else if (entry.plane < 4) begin
       if (done) begin
         window_end[entry.plane] = left;
       end else begin
@@ -158,11 +186,51 @@ class pixel_checker;
     return (code * lanes + lane) / 4;
   endfunction
 
+  // Take each plane's ENABLE at a frame's first beat. A CONTROL write takes effect somewhere between the
+  // arrival of its byte 5 and the departure of its status byte, so a frame start inside that window may take
+  // either value, and only a frame that the plan leaves open may start there.
+  function void frame_started(int index, realtime sampled);
+    line_plan line = cases.lines[index];
+    frame_line = index;
+    frame_sampled[index] = sampled;
+    for (int plane = 0; plane < 4; plane++) begin
+      int now = shadow.enable(plane);
+      int value = now;
+      bit open = 1'b0;
+      if (control_pending[plane] && control_old[plane] != now) begin
+        if (sampled < control_start[plane])
+          value = control_old[plane];
+        else if (sampled <= control_end[plane])
+          open = 1'b1;
+      end
+      if (control_pending[plane] && sampled > control_end[plane])
+        control_pending[plane] = 1'b0;
+      if (line.control(plane) == 2) begin
+        frame_value[4 * index + plane] = open ? -1 : value;
+      end else begin
+        frame_value[4 * index + plane] = line.control(plane);
+        if (open || value != line.control(plane))
+          state.error($sformatf("bench: frame %0d plane %0d starts with ENABLE %0s, the plan has %0d", line.frame, plane,
+                                open ? "in a write's window" : $sformatf("%0d", value), line.control(plane)));
+      end
+      shadow.enabled[plane] = frame_value[4 * index + plane];
+    end
+  endfunction
+
+  // Value a plane's frame took, or -1 while no subpixel has told
+  function int frame_control(int index, int plane);
+    int key = 4 * frame_of[index] + plane;
+    return frame_value.exists(key) ? frame_value[key] : -1;
+  endfunction
+
   // Note the underflow that a line may or must raise, and the first beats at which it may and must
-  function void line_started(int index);
+  function void line_started(int index, realtime sampled);
     line_plan line = cases.lines[index];
     int codes = line.beats * 4 / lanes;
     int require_beat = -1;
+    if (line.vsync && line.first_beat == 0)
+      frame_started(index, sampled);
+    frame_of[index] = (frame_line < 0) ? index : frame_line;
     allow_line = -1;
     for (int lane = 0; lane < 4 * lanes; lane++) begin
       lane_outcome outcome = line.lanes[lane];
@@ -249,6 +317,9 @@ class pixel_checker;
       first_output_cycle = cycle;
     if (entry.valid && entry.line >= 0 && entry.beat == 0 && !line_output_cycle.exists(entry.line))
       line_output_cycle[entry.line] = cycle;
+    if (entry.valid && entry.line >= 0 && entry.beat == 0 && cases.lines[entry.line].off != 0 && off_latency < 0 &&
+        vif.out_valid === 1'b1)
+      off_latency = $rtoi(($realtime - entry.sampled) / state.core_period);
 
     // Data after an overrun beat is not specified up to its line's end
     if (entry.free) begin
@@ -323,6 +394,7 @@ class pixel_checker;
     bit either = 1'b0;
     bit matches_corrected;
     bit matches_plain;
+    int enable = line.control(plane);
     if (entry.beat == 0)
       switched[lane] = 1'b0;
     if (outcome.block >= 0 && code < outcome.high)
@@ -330,6 +402,30 @@ class pixel_checker;
     matches_corrected = actual == first || actual == second;
     matches_plain = actual == plain;
 
+    // A frame open to either ENABLE is settled by its first subpixel whose corrected value differs
+    if (enable == 2) begin
+      enable = frame_control(entry.line, plane);
+      if (enable < 0 && code < outcome.low && first != plain && second != plain && (matches_plain || matches_corrected))
+        enable = settle(entry.line, plane, matches_corrected);
+      else if (enable < 0 && !matches_plain && matches_corrected)
+        enable = settle(entry.line, plane, 1'b1);
+      if (enable < 0) begin
+        if (!matches_plain && !matches_corrected)
+          mismatch(cycle, entry, pixel, plane, lane, actual, first, plain, "corrected or uncorrected");
+        pixels_uncorrected++;
+        return;
+      end
+    end
+
+    // Every subpixel of a plane whose frame has the correction off is the uncorrected value
+    if (enable == 0) begin
+      if (!matches_plain)
+        mismatch(cycle, entry, pixel, plane, lane, actual, plain, plain, "uncorrected, correction off");
+      pixels_uncorrected++;
+      pixels_off++;
+      return;
+    end
+
     if (code < outcome.low) begin
       if (!matches_corrected)
         mismatch(cycle, entry, pixel, plane, lane, actual, first, second, "corrected");
@@ -368,6 +464,14 @@ class pixel_checker;
       pixels_uncorrected++;
   endfunction
 
+  function int settle(int index, int plane, bit corrected);
+    int key = 4 * frame_of[index] + plane;
+    frame_value[key] = corrected;
+    if (frame_of[index] == frame_line)
+      shadow.enabled[plane] = corrected;
+    return corrected;
+  endfunction
+
   function void mismatch(longint cycle, pixel_entry entry, int pixel, int plane, int lane, int actual, int first,
                          int second, string what);
     line_plan line = cases.lines[entry.line];
diff --git a/tb/pixel_source.svh b/tb/pixel_source.svh
index 02a93d7..7f5a828 100644
--- a/tb/pixel_source.svh
+++ b/tb/pixel_source.svh
@@ -62,6 +62,19 @@ class pixel_source;
     return specials[(position + index + 4 * pixel + value[1:0]) % 20];
   endfunction
 
+  // Line `index` is next and waits for nothing but its release
+  function bit held_for_release(int index);
+    line_plan plan;
+    if (line != index || phase != WAITING)
+      return 1'b0;
+    plan = cases.lines[index];
+    if (plan.wait_records == 0)
+      return 1'b1;
+    if (state.records_done < plan.wait_records)
+      return 1'b0;
+    return $realtime >= state.record_done_time[plan.wait_records - 1] + margin_cycles * state.core_period;
+  endfunction
+
   function bit ready_for(line_plan plan);
     if (plan.hold && state.lines_released <= lines_held)
       return 1'b0;
@@ -134,7 +147,7 @@ class pixel_source;
       plan = cases.lines[line];
       if (beat == 0) begin
         state.lines_started++;
-        output_check.line_started(line);
+        output_check.line_started(line, $realtime + state.core_period / 2.0);
         note_lead();
       end
       entry.valid = 1'b1;
diff --git a/tb/ports/plane_control_tb.sv b/tb/ports/plane_control_tb.sv
new file mode 100644
index 0000000..c9ec3e7
--- /dev/null
+++ b/tb/ports/plane_control_tb.sv
@@ -0,0 +1,454 @@
+// Correction enable at the partition's ports
+
+`timescale 1ns/1ps
+
+module plane_control_tb;
+  localparam int LANES = dmr_config_pkg::LANES;
+  localparam int LATENCY = 9 + 4 / LANES - 1;
+  localparam int SPACING = (LANES == 2) ? 2 : 1;
+  localparam int CONTROL = 'h0B0;
+  localparam int OFFSET = -437;
+  localparam real PERIOD = 6.45;
+
+  // With every code register at its reset value each code is 12 bits of symbol 0. Each frame is one whole line
+  // of 2,560 pixels, and each segment holds exactly its lane's codes, so that no line ends short of its segment.
+  localparam int BEATS = 640;
+  localparam int CODES = 2560 / LANES;
+  localparam int WORDS = 12 * CODES / 64;
+  localparam int BANK_WORDS = 1024 / LANES;
+  localparam int CHARGE = (WORDS > BANK_WORDS / 8) ? WORDS : BANK_WORDS / 8;
+
+  logic             clk = 1'b0;
+  logic             rst_n = 1'b1;
+  logic             test_mode = 1'b1;
+  logic [3:0]       scan_out;
+  logic [39:0]      px_in_gray = '0;
+  logic             px_in_valid = 1'b0;
+  logic             px_in_sol = 1'b0;
+  logic             px_in_sof = 1'b0;
+  logic [47:0]      px_out_gray;
+  logic             wr_valid = 1'b0;
+  logic [1:0]       wr_lane = '0;
+  logic             wr_last = 1'b0;
+  logic [63:0]      wr_data = '0;
+  logic [LANES-1:0] cr_free;
+  logic             cr_buf;
+  logic             cfg_req = 1'b0;
+  logic             cfg_write = 1'b0;
+  logic [9:0]       cfg_addr = '0;
+  logic [15:0]      cfg_wdata = '0;
+  logic [15:0]      cfg_rdata;
+  logic             cfg_ack;
+  logic             st_underflow;
+
+  dmr_plane dut (
+    .core_clk     (clk),
+    .rst_n        (rst_n),
+    .test_mode    (test_mode),
+    .scan_en      (1'b0),
+    .scan_in      (4'd0),
+    .scan_out     (scan_out),
+    .px_in_gray   (px_in_gray),
+    .px_in_valid  (px_in_valid),
+    .px_in_sol    (px_in_sol),
+    .px_in_sof    (px_in_sof),
+    .px_in_wide   (1'b0),
+    .px_out_gray  (px_out_gray),
+    .wr_valid     (wr_valid),
+    .wr_abort     (1'b0),
+    .wr_lane      (wr_lane),
+    .wr_last      (wr_last),
+    .wr_line      (12'd0),
+    .wr_wide      (1'b0),
+    .wr_data      (wr_data),
+    .cr_free      (cr_free),
+    .cr_buf       (cr_buf),
+    .cfg_req      (cfg_req),
+    .cfg_write    (cfg_write),
+    .cfg_addr     (cfg_addr),
+    .cfg_wdata    (cfg_wdata),
+    .cfg_rdata    (cfg_rdata),
+    .cfg_ack      (cfg_ack),
+    .st_underflow (st_underflow)
+  );
+
+  typedef struct {
+    bit sof;
+    bit free;
+  } beat_plan;
+
+  typedef struct {
+    bit write;
+    int address;
+    int data;
+  } access_plan;
+
+  // Drives by the rising edge that samples them, and results by the rising edge after which they show
+  beat_plan beats[int];
+  access_plan accesses[int];
+  int expect_gray[int][4];
+  bit expect_free[int];
+  bit expect_on[int];
+  int expect_ack[int];
+  int edge_count = 0;
+  int since_release = 0;
+  int errors = 0;
+  int checked_plain = 0;
+  int checked_corrected = 0;
+  int underflows = 0;
+  int underflow_from = -1;
+  int underflow_to = -1;
+
+  // Spec state of CONTROL: ENABLE, and ENABLED with -1 before the first frame start after a reset
+  int enable = 1;
+  int enabled = 1;
+  int frame_value = -1;
+
+  int buffer_credits = 8;
+  int bank_credits[LANES];
+  int segments_asked = 0;
+  int segments_sent = 0;
+
+  function automatic void error(string text);
+    errors++;
+    if (errors <= 30)
+      $display("BENCH ERROR at %0t ns, edge %0d: %s", $realtime, edge_count, text);
+  endfunction
+
+  function automatic int slope(int segment);
+    return 700 + 97 * segment;
+  endfunction
+
+  function automatic int corrected(int gray);
+    longint value = (longint'(gray) * 16384 + longint'(OFFSET) * slope(gray >> 5) + 2048) >>> 12;
+    return (value < 0) ? 0 : (value > 4095) ? 4095 : int'(value);
+  endfunction
+
+  // Clock
+  initial begin
+    #0.5 rst_n = 1'b0;
+    #(4.0 * PERIOD) test_mode = 1'b0;
+    #1;
+    forever #(PERIOD / 2.0) clk = ~clk;
+  end
+
+  initial begin
+    #200us;
+    $display("BENCH FAIL watchdog: the port bench did not finish in 200 us (%0d of %0d segment sets sent, bank credits %0d, buffer credits %0d)",
+             segments_sent, segments_asked, bank_credits[0], buffer_credits);
+    $finish;
+  end
+
+  // Apply the spec at every rising edge. A frame's first beat takes ENABLE before a write on the same edge, and
+  // a read on that edge already shows the new frame in ENABLED.
+  always @(posedge clk) begin
+    bit active;
+    int due;
+    int gray;
+    edge_count++;
+    since_release = rst_n ? since_release + 1 : 0;
+    active = rst_n && since_release >= 3;
+    if (!active) begin
+      enable = 1;
+      enabled = 1;
+      frame_value = -1;
+    end else begin
+      due = edge_count + LATENCY;
+      if (px_in_valid && px_in_sof) begin
+        enabled = enable;
+        frame_value = enable;
+      end
+      for (int pixel = 0; pixel < 4; pixel++) begin
+        gray = px_in_gray[10 * pixel +: 10];
+        expect_gray[due][pixel] = (px_in_valid && frame_value == 1) ? corrected(gray) : 4 * gray;
+      end
+      expect_free[due] = px_in_valid && beats.exists(edge_count) && beats[edge_count].free;
+      expect_on[due] = px_in_valid && frame_value == 1;
+      if (cfg_req) begin
+        expect_ack[edge_count + 3] = cfg_write ? -1 : (cfg_addr == CONTROL) ? (enabled << 1) | enable : -2;
+        if (cfg_write && cfg_addr == CONTROL)
+          enable = cfg_wdata[0];
+      end
+    end
+    if (cr_buf)
+      buffer_credits++;
+    for (int lane = 0; lane < LANES; lane++)
+      if (cr_free[lane])
+        bank_credits[lane]++;
+    if (st_underflow) begin
+      underflows++;
+      if (edge_count < underflow_from || edge_count > underflow_to)
+        error("st_underflow pulses outside the overrun frame");
+    end
+  end
+
+  // Compare the outputs after each rising edge
+  always @(negedge clk) begin
+    int actual;
+    if (!rst_n) begin
+      if (px_out_gray !== '0 || cfg_ack !== 1'b0 || cfg_rdata !== '0 || cr_free !== '0 || cr_buf !== 1'b0 ||
+          st_underflow !== 1'b0)
+        error("outputs not low during the reset");
+      expect_gray.delete();
+      expect_free.delete();
+      expect_on.delete();
+      expect_ack.delete();
+    end
+    if (expect_gray.exists(edge_count)) begin
+      if (!expect_free[edge_count]) begin
+        for (int pixel = 0; pixel < 4; pixel++) begin
+          actual = px_out_gray[12 * pixel +: 12];
+          if (actual !== expect_gray[edge_count][pixel])
+            error($sformatf("px_out_gray pixel %0d is %0d, expected %0s %0d", pixel, actual,
+                            expect_on[edge_count] ? "corrected" : "4 * gray", expect_gray[edge_count][pixel]));
+        end
+        if (expect_on[edge_count])
+          checked_corrected += 4;
+        else
+          checked_plain += 4;
+      end
+      expect_gray.delete(edge_count);
+      expect_free.delete(edge_count);
+      expect_on.delete(edge_count);
+    end
+    if (expect_ack.exists(edge_count)) begin
+      if (cfg_ack !== 1'b1)
+        error("cfg_ack low in the cycle after edge k+3");
+      else if (expect_ack[edge_count] >= 0 && cfg_rdata !== 16'(expect_ack[edge_count]))
+        error($sformatf("CONTROL read %0h, expected %0h", cfg_rdata, expect_ack[edge_count]));
+      expect_ack.delete(edge_count);
+    end else if (rst_n && cfg_ack !== 1'b0) begin
+      error("cfg_ack high with no access due");
+    end
+  end
+
+  // Drive the pixel and register ports for the next rising edge from the plans
+  always @(negedge clk) begin
+    int next;
+    next = edge_count + 1;
+    px_in_valid <= beats.exists(next);
+    px_in_sol <= beats.exists(next) && beats[next].sof;
+    px_in_sof <= beats.exists(next) && beats[next].sof;
+    px_in_gray <= {$urandom(), $urandom()};
+    cfg_req <= accesses.exists(next);
+    cfg_write <= accesses.exists(next) && accesses[next].write;
+    cfg_addr <= accesses.exists(next) ? 10'(accesses[next].address) : 10'($urandom());
+    cfg_wdata <= accesses.exists(next) ? 16'(accesses[next].data) : 16'($urandom());
+  end
+
+  task automatic wait_edge(int target);
+    while (edge_count < target)
+      @(negedge clk);
+  endtask
+
+  // Plan a frame of one line, its beats SPACING cycles apart, and return the edge of its last beat
+  function automatic int frame(int first, bit free = 1'b0);
+    for (int beat = 0; beat < BEATS; beat++)
+      beats[first + SPACING * beat] = '{beat == 0, free};
+    return first + SPACING * (BEATS - 1);
+  endfunction
+
+  function automatic void access(int at, bit write, int address, int data);
+    accesses[at] = '{write, address, data};
+  endfunction
+
+  // One register write now, waiting for its acknowledge
+  task automatic write_now(int address, int data);
+    int at = edge_count + 2;
+    access(at, 1'b1, address, data);
+    wait_edge(at + 4);
+  endtask
+
+  // Send the line 0 segments that the sequence asks for, in order, as the credits come back
+  initial begin
+    forever begin
+      wait (segments_sent < segments_asked);
+      send_segments();
+      segments_sent++;
+    end
+  end
+
+  // Ask for the segments of some more frames
+  function automatic void ask(int frames);
+    segments_asked += frames;
+  endfunction
+
+  task automatic wait_segments(int count);
+    while (segments_sent < count)
+      @(negedge clk);
+    repeat (40) @(negedge clk);
+  endtask
+
+  // A line 0 segment for every lane, kept to the buffer and bank credits
+  task automatic send_segments();
+    for (int lane = 0; lane < LANES; lane++) begin
+      while (bank_credits[lane] < CHARGE)
+        @(negedge clk);
+      bank_credits[lane] -= CHARGE;
+      for (int word = 0; word < WORDS; word++) begin
+        while (buffer_credits == 0) begin
+          wr_valid <= 1'b0;
+          @(negedge clk);
+        end
+        buffer_credits--;
+        wr_valid <= 1'b1;
+        wr_lane <= 2'(lane);
+        wr_last <= word == WORDS - 1;
+        wr_data <= {$urandom(), $urandom()};
+        @(negedge clk);
+      end
+    end
+    wr_valid <= 1'b0;
+    wr_last <= 1'b0;
+  endtask
+
+  task automatic load_tables();
+    write_now('h030, OFFSET & 'hFFF);
+    for (int segment = 0; segment < 32; segment++)
+      write_now('h060 + segment, slope(segment));
+  endtask
+
+  function automatic void clear_credits();
+    buffer_credits = 8;
+    foreach (bank_credits[lane])
+      bank_credits[lane] = BANK_WORDS;
+  endfunction
+
+  // Release the reset 1 ns after a rising edge, so that edge k+3 from it is the first one the partition acts on
+  task automatic release_reset(output int first);
+    @(posedge clk);
+    #1 rst_n = 1'b1;
+    first = edge_count + 3;
+  endtask
+
+  initial begin
+    int first;
+    int last;
+    int after;
+    $timeformat(-9, 1, "", 0);
+    $display("[%0t ns] port bench: dmr_plane at %0d lanes, latency %0d cycles, frames of %0d beats", $realtime, LANES,
+             LATENCY, BEATS);
+    clear_credits();
+    repeat (4) @(posedge clk);
+
+    // Write ENABLE 0 in the first cycle that the partition acts on after the reset
+    release_reset(first);
+    access(first, 1'b1, CONTROL, 0);
+    access(first + 4, 1'b0, CONTROL, 0);
+    wait_edge(first + 8);
+    $display("[%0t ns] port bench: CONTROL written 0 on the first edge after the reset, read back", $realtime);
+    load_tables();
+    ask(2);
+
+    // Frame 0 takes the write after the reset
+    wait_segments(1);
+    first = edge_count + 20;
+    last = frame(first);
+    access(first + 10, 1'b0, CONTROL, 0);
+    wait_edge(last + LATENCY + 4);
+    ask(1);
+    $display("[%0t ns] port bench: frame 0 uncorrected, ENABLE 0 written on the first edge after the reset", $realtime);
+
+    // Frame 1: a write on the edge of the first beat reaches only the next frame
+    wait_segments(2);
+    first = edge_count + 20;
+    last = frame(first);
+    access(first, 1'b1, CONTROL, 1);
+    access(first + 10, 1'b0, CONTROL, 0);
+    wait_edge(last + LATENCY + 4);
+    ask(1);
+    $display("[%0t ns] port bench: frame 1 uncorrected, ENABLE 1 written on the edge of its first beat", $realtime);
+
+    // Frame 2 corrected, and a read on the edge of its first beat shows it
+    wait_segments(3);
+    first = edge_count + 20;
+    last = frame(first);
+    access(first, 1'b0, CONTROL, 0);
+    wait_edge(last + LATENCY + 4);
+    ask(1);
+    $display("[%0t ns] port bench: frame 2 corrected, CONTROL read on the edge of its first beat", $realtime);
+
+    // Frame 3: a write one edge before the first beat reaches it
+    wait_segments(4);
+    first = edge_count + 20;
+    last = frame(first);
+    access(first - 1, 1'b1, CONTROL, 0);
+    access(first + 10, 1'b0, CONTROL, 0);
+    wait_edge(last + LATENCY + 4);
+    ask(1);
+    $display("[%0t ns] port bench: frame 3 uncorrected, ENABLE 0 written one edge before its first beat", $realtime);
+
+    // Frame 4: a write one edge after the first beat does not
+    wait_segments(5);
+    first = edge_count + 20;
+    last = frame(first);
+    access(first + 1, 1'b1, CONTROL, 1);
+    access(first + 10, 1'b0, CONTROL, 0);
+    wait_edge(last + LATENCY + 4);
+    ask(2);
+    $display("[%0t ns] port bench: frame 4 uncorrected, ENABLE 1 written one edge after its first beat", $realtime);
+
+    // Frame 5 corrected, read one edge before its first beat, and ENABLE 0 written in it. Frame 6 follows at the
+    // beat rate, and the last beat of frame 5 keeps frame 5's value in every pixel.
+    wait_segments(7);
+    first = edge_count + 20;
+    access(first - 1, 1'b0, CONTROL, 0);
+    last = frame(first);
+    access(first + 20, 1'b1, CONTROL, 0);
+
+    // Frame 6 uncorrected, ENABLE 1 written in it. Frame 7 starts on the next cycle, an overrun at two lanes,
+    // whose line is not specified, and the last beat of frame 6 stays uncorrected.
+    first = last + SPACING;
+    last = frame(first);
+    access(first + 20, 1'b1, CONTROL, 1);
+    first = last + 1;
+    underflow_from = (LANES == 2) ? first : -1;
+    underflow_to = (LANES == 2) ? first + 4 * BEATS : -1;
+    last = frame(first, LANES == 2);
+    wait_edge(last + LATENCY + 4);
+    if (LANES == 2 && underflows == 0)
+      error("no st_underflow pulse for the overrun frame");
+    $display("[%0t ns] port bench: frame 5 corrected, frame 6 uncorrected one beat after it, frame 7 on the next cycle",
+             $realtime);
+
+    // ENABLE 0 in blanking and a core reset in frame 8. No segment is sent for frame 8, whose pixels stay
+    // uncorrected whatever its lanes hold or count, since the overrun leaves the lanes' lists open at two lanes.
+    write_now(CONTROL, 0);
+    first = edge_count + 20;
+    if (LANES == 4)
+      underflow_from = first;
+    underflow_to = first + 4 * BEATS;
+    last = frame(first);
+    wait_edge(first + 100);
+    @(posedge clk);
+    #1 rst_n = 1'b0;
+    repeat (10) @(posedge clk);
+    foreach (beats[at])
+      if (at > edge_count)
+        beats.delete(at);
+    clear_credits();
+    underflow_to = -1;
+    $display("[%0t ns] port bench: core reset in frame 8 with CONTROL at 0", $realtime);
+
+    // CONTROL reads 3 on the first edge that the partition acts on, and frame 9 is corrected as after any reset
+    release_reset(first);
+    access(first, 1'b0, CONTROL, 0);
+    wait_edge(first + 4);
+    load_tables();
+    ask(1);
+    wait_segments(9);
+    first = edge_count + 20;
+    last = frame(first);
+    access(first + 10, 1'b0, CONTROL, 0);
+    wait_edge(last + LATENCY + 4);
+    $display("[%0t ns] port bench: CONTROL read 3 on the first edge after the reset, frame 9 corrected", $realtime);
+
+    $display("[%0t ns] port bench: %0d pixels checked as 4 * gray, %0d corrected, %0d underflow pulses", $realtime,
+             checked_plain, checked_corrected, underflows);
+    if (errors != 0)
+      $display("BENCH FAIL plane_control: %0d errors", errors);
+    else
+      $display("BENCH PASS");
+    $finish;
+  end
+endmodule
diff --git a/tb/ports/run_ports.sh b/tb/ports/run_ports.sh
index 0a90252..2af3389 100755
--- a/tb/ports/run_ports.sh
+++ b/tb/ports/run_ports.sh
@@ -40,4 +40,23 @@ for run in "${runs[@]}"; do
     status=1
   fi
 done
+
+# Build and run the correction enable bench on the partition alone
+echo "building the partition control bench in $build/plane"
+mkdir -p "$build/plane"
+verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
+  --top-module plane_control_tb -Mdir "$build/plane" -o plane_control_tb \
+  "${models[@]}" $rtl tb/ports/plane_control_tb.sv > "$build/plane/build.log" 2>&1 || { tail -40 "$build/plane/build.log"; exit 1; }
+log="$build/plane/plane_control.log"
+"$build/plane/plane_control_tb" > "$log" 2>&1 || true
+result=$(grep -h '^BENCH' "$log" | tail -1)
+printf '%-12s %s\n' control "${result:-no result}"
+if [ "$result" != "BENCH PASS" ]; then
+  status=1
+fi
+if [ $status -eq 0 ]; then
+  echo "PORTS PASS"
+else
+  echo "PORTS FAIL"
+fi
 exit $status
diff --git a/tb/register_shadow.svh b/tb/register_shadow.svh
index 53eedae..6f0fedd 100644
--- a/tb/register_shadow.svh
+++ b/tb/register_shadow.svh
@@ -1,7 +1,10 @@
 // Register map shadow
 
 class register_shadow;
+  localparam int CONTROL = 'h0B0;
+
   int plane_values[4][1024];
+  int enabled[4];
   int lanes;
   int active_lines;
   int line_width;
@@ -17,6 +20,10 @@ class register_shadow;
   function void clear();
     foreach (plane_values[p, a]) plane_values[p][a] = 0;
     foreach (tables[p]) tables[p].clear();
+    foreach (enabled[p]) begin
+      plane_values[p][CONTROL] = 1;
+      enabled[p] = 1;
+    end
     active_lines = reset_active_lines();
     line_width = reset_line_width();
   endfunction
@@ -31,7 +38,7 @@ class register_shadow;
 
   static function bit plane_register(int address);
     return address < 'h47 || (address >= 'h60 && address < 'h8C) ||
-           (address >= 'h90 && address < 'h9C) || (address >= 'hA0 && address < 'hB0);
+           (address >= 'h90 && address < 'h9C) || (address >= 'hA0 && address <= CONTROL);
   endfunction
 
   // Stored bits of a plane register, as written
@@ -41,6 +48,7 @@ class register_shadow;
     if (address < 'h47) return data & 'hFFFF;
     if (address < 'h80) return data & 'hFFF;
     if (address < 'h8C) return data & 'h1FFF;
+    if (address == CONTROL) return data & 1;
     return data & 'hF;
   endfunction
 
@@ -74,11 +82,19 @@ class register_shadow;
       line_width = value;
   endfunction
 
-  // Expected read of a register that holds its value
+  // ENABLE as written, apart from the value in force
+  function int enable(int plane);
+    return plane_values[plane][CONTROL];
+  endfunction
+
+  // Expected read of a register that holds its value. ENABLED is -1 while the frame's value is not yet
+  // known, and so is the read.
   function int read(int address);
     int target = (address >> 10) & 7;
     int offset = address & 'h3FF;
     if ((address >> 13) != 0) return 0;
+    if (target < 4 && offset == CONTROL)
+      return (enabled[target] < 0) ? -1 : plane_values[target][CONTROL] | (enabled[target] << 1);
     if (target < 4 && plane_register(offset))
       return plane_read(offset, plane_values[target][offset]);
     if (target == 4 && offset == 4) return active_lines;

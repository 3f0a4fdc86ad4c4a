// Demura engine top-level testbench

`timescale 1ns/1ps

module dmr_tb #(
  parameter int LANES = dmr_config_pkg::LANES
);
  import dmr_tb_pkg::*;

  localparam real MAP_PERIOD = 8.0;
  localparam real RING_PERIOD = 50.0;

  real core_period;
  string test;
  string figures[$];
  bench_cases cases;
  bench_env env;
  logic test_mode;
  logic [19:0] scan_out;

  pixel_if pixels ();
  map_if map ();
  ring_if ring ();

  // The design takes LANES from its build configuration. Every run reads the LANES register and fails on a
  // build whose design and bench disagree.
  dmr_top dut (
    .pix_in_data    (pixels.in_data),
    .pix_in_valid   (pixels.in_valid),
    .pix_in_hsync   (pixels.in_hsync),
    .pix_in_vsync   (pixels.in_vsync),
    .pix_out_data   (pixels.out_data),
    .pix_out_valid  (pixels.out_valid),
    .pix_out_hsync  (pixels.out_hsync),
    .pix_out_vsync  (pixels.out_vsync),
    .pix_underflow  (pixels.underflow),
    .map_clk        (map.clk),
    .map_rst_n      (map.rst_n),
    .map_tdata      (map.tdata),
    .map_tvalid     (map.tvalid),
    .map_tlast      (map.tlast),
    .map_tuser      (map.tuser),
    .map_tready     (map.tready),
    .ring_clk       (ring.clk),
    .ring_rst_n     (ring.rst_n),
    .ring_in_data   (ring.in_data),
    .ring_in_frame  (ring.in_frame),
    .ring_out_data  (ring.out_data),
    .ring_out_frame (ring.out_frame),
    .core_clk       (pixels.clk),
    .core_rst_n     (pixels.rst_n),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.45;
    test_mode = 1'b1;
    pixels.clk = 1'b0;
    map.clk = 1'b0;
    ring.clk = 1'b0;
    pixels.rst_n = 1'b1;
    map.rst_n = 1'b1;
    ring.rst_n = 1'b1;
    pixels.in_data = '0;
    pixels.in_valid = 1'b0;
    pixels.in_hsync = 1'b0;
    pixels.in_vsync = 1'b0;
    map.tdata = '0;
    map.tvalid = 1'b0;
    map.tlast = 1'b0;
    map.tuser = 1'b0;
    ring.in_data = '0;
    ring.in_frame = 1'b0;

    // Give every reset a falling edge, so that flip-flops without a running clock are cleared too
    #0.5;
    pixels.rst_n = 1'b0;
    map.rst_n = 1'b0;
    ring.rst_n = 1'b0;

    // Power up in test mode, which holds every synchronized reset high, and leave it with the reset pins asserted.
    // The simulator clears an asynchronous flip-flop only on an edge of its reset, so each internal reset net must
    // fall once from whatever state it powered up in. The clocks start afterwards, so that the RTL's assertions see
    // no cycle before reset.
    #(4.0 * core_period);
    test_mode = 1'b0;
    #1;
    fork
      forever #(core_period / 2.0) pixels.clk = ~pixels.clk;
      #1.3 forever #(MAP_PERIOD / 2.0) map.clk = ~map.clk;
      #2.1 forever #(RING_PERIOD / 2.0) ring.clk = ~ring.clk;
    join_none
  end

  // Watchdog at about one and a half times the longest run
  initial begin
    #1600us;
    $display("BENCH FAIL watchdog: run %s did not finish in 1.6 ms of simulated time", test);
    $finish;
  end

  // Check the correction function against the model's vectors
  function automatic int check_vectors();
    bit [191:0] vectors[0:4096];
    int failures = 0;
    $readmemh("tests/cases/correction/vectors.hex", vectors);
    for (int i = 1; i <= vectors[0]; i++) begin
      bit [191:0] v = vectors[i];
      int column[4];
      int anchors[4];
      int recips[3];
      int value;
      for (int band = 0; band < 4; band++) begin
        column[band] = sign_extend12(int'(v[148 - 12 * band +: 12]));
        anchors[band] = int'(v[102 - 10 * band +: 10]);
      end
      for (int band = 0; band < 3; band++)
        recips[band] = int'(v[56 - 16 * band +: 16]);
      value = correct_value(v[169:160], column, anchors, recips, v[23:12]);
      if (value != v[11:0]) begin
        failures++;
        if (failures < 5)
          $display("BENCH ERROR correction vector %0d: gray %0d gives %0d, model %0d", i, v[169:160], value, v[11:0]);
      end
    end
    $display("[%0t ns] correction: %0d model vectors checked, %0d failures", $realtime, vectors[0], failures);
    return failures;
  endfunction

  // Bring every domain out of reset and load the first tables
  task automatic common_start(bit reset_values = 1'b0);
    repeat (4) @(posedge ring.clk);
    #1 ring.rst_n = 1'b1;
    #1 map.rst_n = 1'b1;
    repeat (3) @(posedge pixels.clk);
    #1 pixels.rst_n = 1'b1;
    repeat (6) @(posedge ring.clk);
    env.check_register(16'h1005, 16'hD3A1);
    env.check_register(16'h1007, LANES);
    env.check_register(16'h1004, env.shadow.reset_active_lines());
    env.check_register(16'h1006, env.shadow.reset_line_width());
    if (reset_values)
      check_reset_values();
    env.load_registers(0);
    env.pixels_enabled = 1'b1;
    env.start_map();
  endtask

  task automatic wait_all_lines();
    env.wait_lines_checked(cases.lines.size());
    env.core_cycles(20);
  endtask

  // Sustained workload
  task automatic run_workload();
    common_start();
    wait_all_lines();
    report_line_cycles();
    report_latency();
    if (env.state.lead_lines < 0)
      env.state.error("the map port never held a word back, so the lane buffers never filled");
    else
      figures.push_back($sformatf("lead_lines %0d", env.state.lead_lines));
  endtask

  // Mean cycles between the first output beats of successive lines, over the last 8 lines or as many as there are
  task automatic report_line_cycles();
    int count = cases.lines.size();
    int spans = (count > 8) ? 8 : count - 1;
    if (spans < 1 || !env.output_check.line_output_cycle.exists(count - 1 - spans) ||
        !env.output_check.line_output_cycle.exists(count - 1)) begin
      env.state.error("no line time: too few lines left the output");
      return;
    end
    figure("line_cycles", int'((env.output_check.line_output_cycle[count - 1] -
                                env.output_check.line_output_cycle[count - 1 - spans]) / spans));
  endtask

  task automatic report_latency();
    if (env.output_check.first_output_cycle < 0)
      env.state.error("no valid output beat seen");
    else
      figure("latency_cycles", int'(env.output_check.first_output_cycle - env.output_check.first_input_cycle - 1));
  endtask

  // Keep figures for the end, since only a run that passes prints them
  function automatic void figure(string name, int value);
    figures.push_back($sformatf("FIGURE %s %0d", name, value));
  endfunction

  // Dense map: 2-bit lines then 4-bit lines back to back, then 6-bit and 12-bit planes
  task automatic run_dense();
    common_start();
    env.wait_lines_checked(9);
    env.pixels_enabled = 1'b0;
    env.core_cycles(40);
    env.load_registers(1);
    env.state.holds_released++;
    env.pixels_enabled = 1'b1;
    wait_all_lines();
    report_latency();
  endtask

  // Core reset alone, in mid-line and mid-record
  task automatic run_reset_core();
    int accepted;
    realtime released;
    common_start();
    while (!(env.source.line == 3 && env.source.beat > cases.lines[3].beats / 2))
      @(posedge pixels.clk);
    accepted = env.mapper.words_sent;
    $display("[%0t ns] core reset in line 3 beat %0d, %0d map words sent", $realtime, cases.lines[3].beats / 2,
             accepted);
    env.core_reset(20);
    released = $realtime;
    accepted = env.mapper.words_sent;
    while (env.mapper.words_sent == accepted && $realtime < released + 2000.0)
      @(negedge map.clk);
    if (env.mapper.words_sent == accepted)
      env.state.error("no map word accepted in 2 us after the core reset");
    else
      $display("[%0t ns] first map word after the core reset accepted %0.1f map cycles after its end", $realtime,
               ($realtime - released) / MAP_PERIOD);
    env.load_registers(1);
    env.state.holds_released++;
    wait_all_lines();
  endtask

  // Map reset alone, in mid-record
  task automatic run_reset_map();
    int target = 0;
    int accepted;
    realtime released;
    common_start();
    for (int r = 0; r < 4; r++)
      target += cases.records[r].words;
    target += cases.records[4].pause_at;
    while (env.mapper.words_sent < target)
      @(negedge map.clk);
    repeat (60) @(negedge map.clk);
    $display("[%0t ns] map reset after word %0d of record 4", $realtime, cases.records[4].pause_at);
    accepted = env.mapper.words_sent;
    env.map_reset(8);
    released = $realtime;
    env.state.pause_released = 1'b1;
    while (env.mapper.words_sent == accepted && $realtime < released + 2000.0)
      @(negedge map.clk);
    if (env.mapper.words_sent == accepted)
      env.state.error("no map word accepted in 2 us after the map reset");
    else
      $display("[%0t ns] first map word after the map reset accepted %0.1f map cycles after its end", $realtime,
               ($realtime - released) / MAP_PERIOD);
    wait_all_lines();
  endtask

  // Record and line faults
  task automatic run_faults();
    common_start();
    wait_all_lines();
  endtask

  // Stopped map, sticky flag and its clearing
  task automatic run_underflow();
    common_start();
    env.wait_lines_checked(4);
    env.pixels_enabled = 1'b0;
    check_underflow_flags(4'b1110);
    env.pixels_enabled = 1'b1;
    env.wait_lines_checked(7);
    env.pixels_enabled = 1'b0;
    check_underflow_flags(4'b1111);
    env.pixels_enabled = 1'b1;
    wait_all_lines();
    if (pixels.underflow !== 1'b0)
      env.state.error("pix_underflow set after the recovery lines");
  endtask

  // Read the sticky flags, clear them by a write and read again
  task automatic check_underflow_flags(bit [3:0] planes, bit overrun = 1'b0);
    int value;
    if (pixels.underflow !== 1'b1)
      env.state.error("pix_underflow low after underflowing lines");
    env.read_register(16'h1001, value);
    if (value != planes || (planes & ~env.output_check.planes_possible) != 0 ||
        (env.output_check.planes_required & ~planes) != 0)
      env.state.error($sformatf("UNDERFLOW_PLANE is %04h, expected %04h (possible %04b, required %04b)", value, planes,
                                env.output_check.planes_possible, env.output_check.planes_required));
    env.read_register(16'h1000, value);
    if ((value & 'h5) != (overrun ? 'h5 : 'h1))
      env.state.error($sformatf("STATUS is %04h, expected bit 0 set and bit 2 %0s", value, overrun ? "set" : "clear"));
    env.write_register(16'h1000, 16'hFFFF);
    env.read_register(16'h1000, value);
    if ((value & 'h5) != 0)
      env.state.error($sformatf("STATUS is %04h after the clearing write", value));
    env.check_register(16'h1001, 0);
    env.core_cycles(4);
    if (pixels.underflow !== 1'b0)
      env.state.error("pix_underflow still set after the clearing write");
    $display("[%0t ns] underflow flags read and cleared (planes %04b)", $realtime, planes);
  endtask

  // Ring node, register map and table updates
  task automatic run_ring();
    int value;
    common_start(1'b1);
    env.check_register(16'h1000, 2);

    // Status and line number during active video
    env.wait_lines_started(2);
    env.core_cycles(200);
    env.read_register(16'h1000, value);
    if (value != 0)
      env.state.error($sformatf("STATUS is %04h in active video, expected 0", value));
    env.check_register(16'h1003, 1, 'hFFF);

    // No blanking while the last line waits before its last beat
    while (env.state.lines_ended < 3)
      @(negedge pixels.clk);
    env.check_register(16'h1000, 0);

    // Blanking after the last line, then new slopes for plane W
    env.wait_lines_started(4);
    env.pixels_enabled = 1'b0;
    env.wait_lines_checked(4);
    env.core_cycles(40);
    env.check_register(16'h1000, 2);
    env.check_register(16'h1002, 1);
    env.load_registers(1);
    env.pixels_enabled = 1'b1;

    // Plane R anchor changed in the middle of frame 1 line 1
    env.wait_lines_started(6);
    env.core_cycles(150);
    $display("[%0t ns] ring: writing plane R anchor 3 in active video", $realtime);
    env.load_registers(2);

    // Line 2 of frame 1 had no record
    env.wait_lines_checked(7);
    env.pixels_enabled = 1'b0;
    env.core_cycles(40);
    env.check_register(16'h1000, 3);
    check_underflow_flags(4'b1111);
    env.check_register(16'h1000, 2);
    env.state.holds_released++;
    env.pixels_enabled = 1'b1;
    wait_all_lines();
    env.check_register(16'h1002, 3);

    ring_register_map();
    ring_test_mode();
    ring_forwarding();
    ring_core_reset();
    ring_reset_in_frame();
  endtask

  // Every register group of every plane and of the top
  task automatic ring_register_map();
    int addresses[$];
    int widths[$] = '{3840, 'h5555, 2561, 0, 2560, 'hFFFF, 3840, 1280, 2560};
    $display("[%0t ns] ring: register map", $realtime);
    addresses = '{'h000, 'h00F, 'h025, 'h03F, 'h040, 'h043, 'h044, 'h046, 'h047, 'h05F, 'h060, 'h07F, 'h080,
                  'h08B, 'h08C, 'h090, 'h09B, 'h09C, 'h0A0, 'h0AF, 'h0B0, 'h3FF};
    for (int plane = 0; plane < 4; plane++) begin
      int list[$];
      int values[$];
      foreach (addresses[i])
        list.push_back((plane << 10) | addresses[i]);
      if (plane == 1)
        for (int offset = 0; offset < 'hB0; offset++)
          list.push_back((plane << 10) | offset);
      foreach (list[i])
        values.push_back(pattern(list[i], 0));
      env.write_all(list, values);

      // Read twice, so that a read that disturbs a register shows
      env.check_all(list);
      env.check_all(list);
      $display("[%0t ns] ring: plane %0d registers checked (%0d addresses)", $realtime, plane, list.size());
    end

    // Reads straight behind writes, so that each read is issued while the write's handshake ends
    begin
      int tags[$];
      int reads[$];
      for (int i = 0; i < 24; i++) begin
        int address = (2 << 10) | ('h060 + i);
        tags.push_back(env.host.post(1'b1, 16'(address), 16'(pattern(address, 1))));
        reads.push_back((3 << 10) | i);
        tags.push_back(env.host.post(1'b0, 16'(reads[i]), 16'd0));
      end
      foreach (tags[i]) begin
        int status;
        int value;
        env.host.collect(tags[i], 40 + 8 * tags.size(), status, value);
        if (status != 1 || (i % 2 == 1 && value != env.shadow.read(reads[i / 2])))
          env.state.error($sformatf("interleaved access %0d answered %02h with %04h", i, status, value));
      end
      env.check_all(reads);
    end

    // Top registers and the empty targets. LINE_WIDTH keeps its value on a write of any width but the two.
    env.write_register(16'h1004, 16'hFFFF);
    env.check_register(16'h1004, 16'h0FFF);
    env.write_register(16'h1004, env.shadow.reset_active_lines());
    env.write_register(16'h1005, 16'h1234);
    env.check_register(16'h1005, 16'hD3A1);
    foreach (widths[i]) begin
      env.write_register(16'h1006, widths[i]);
      env.check_register(16'h1006, env.shadow.line_width);
    end
    env.write_register(16'h1007, 16'hFFFF);
    env.check_register(16'h1007, LANES);
    env.write_register(16'h1008, 16'h5555);
    env.check_register(16'h1008, 0);
    env.check_register(16'h13FF, 0);
    env.check_register(16'h2006, 0);
    for (int target = 5; target < 8; target++) begin
      env.write_register((target << 10) | 'h040, 16'hFFFF);
      env.check_register((target << 10) | 'h040, 0);
    end
    $display("[%0t ns] ring: top registers checked", $realtime);
  endtask

  // Code symbol writes and reads with test_mode high, where every group clock runs on every edge.
  // Each register is written twice with complementary values, so that a read which loads its own write data
  // into the register shows in one of the two passes.
  task automatic ring_test_mode();
    int list[$];
    for (int plane = 0; plane < 4; plane++)
      for (int index = 0; index < 16; index++)
        list.push_back((plane << 10) | ('h0A0 + index));
    @(negedge pixels.clk);
    test_mode = 1'b1;
    $display("[%0t ns] ring: test_mode high, %0d registers to write and read", $realtime, list.size());
    for (int pass = 0; pass < 2; pass++) begin
      int values[$];
      foreach (list[i])
        values.push_back(pattern(list[i], 2) ^ (pass == 0 ? 0 : 'hFFFF));
      env.write_all(list, values);
      env.check_all(list);
      $display("[%0t ns] ring: pass %0d in test mode checked", $realtime, pass);
    end
    @(negedge pixels.clk);
    test_mode = 1'b0;
  endtask

  function automatic int pattern(int address, int salt);
    return int'(pixel_source::mix(address * 32'h9E37 + salt)) & 'hFFFF;
  endfunction

  // Frames for other nodes, short frames and long ones
  task automatic ring_forwarding();
    bit [7:0] bytes[$];
    int value;
    int status;
    $display("[%0t ns] ring: forwarding", $realtime);
    for (int length = 1; length < 12; length++) begin
      bytes = {};
      bytes.push_back((length % 3 == 0) ? 8'h21 : (length % 3 == 1) ? 8'h1F : 8'hA0);
      for (int i = 1; i < length; i++)
        bytes.push_back($urandom_range(0, 255));
      env.host.send_raw(bytes, 0);
    end

    // Short write frame, issued but forwarded unchanged
    bytes = '{8'h20, 8'h01, 8'h00, 8'h65, 8'h0A, 8'hBC};
    env.host.send_raw(bytes);
    env.shadow.write(16'h0065, 16'h0ABC);
    env.check_register(16'h0065, 16'h0ABC);

    // Short read frame, forwarded unchanged
    bytes = '{8'h20, 8'h00, 8'h00, 8'h65, 8'h77};
    env.host.send_raw(bytes);

    // Long frame and command bits other than bit 0
    env.host.access(1'b1, 16'h0066, 16'h0123, status, value, 5, 8'hF0);
    if (status != 1)
      env.state.error($sformatf("long write frame answered %02h", status));
    env.host.access(1'b0, 16'h0066, 0, status, value, 3, 8'h7E);
    if (status != 1 || value != 16'h0123)
      env.state.error($sformatf("long read frame answered %02h with %04h", status, value));

    // A short write, a short read and a write frame, each one idle byte behind the frame before. The read and
    // the last write are issued in the first ring cycle after the access before them has ended, while its
    // acknowledge is still seen high, so both wait a cycle to start.
    for (int i = 0; i < 4; i++) begin
      int address = 'h0067 + i;
      int data = pattern(address, 3);
      int tag;
      bytes = '{8'h20, 8'h01, 8'h00, 8'h66, 8'(data >> 8), 8'(data)};
      env.host.post_raw(bytes);
      env.shadow.write(16'h0066, data);
      bytes = '{8'h20, 8'h00, 8'h00, 8'h66};
      env.host.post_raw(bytes);
      tag = env.host.post(1'b1, 16'(address), 16'(data ^ 16'hFFFF));
      env.host.collect(tag, 60, status, value);
      $display("[%0t ns] ring: write behind a short read answered %02h", $realtime, status);
      if (status != 1)
        env.state.error($sformatf("write to %04h behind a short read answered %02h, expected 01", address, status));
    end
    env.check_all('{'h0066, 'h0067, 'h0068, 'h0069, 'h006A});
  endtask

  // Ring accesses during a core reset and in the first ring cycle after it
  task automatic ring_core_reset();
    int value;
    int status;
    int write_status;
    realtime release_time;
    $display("[%0t ns] ring: accesses across a core reset", $realtime);

    // Leave a write as the last access before the reset, which must not be repeated when the reset ends
    env.write_register(16'h0073, 16'h0321);
    fork
      env.core_reset(700);
    join_none
    @(negedge pixels.clk);
    release_time = $realtime + core_period / 2.0 + 1.0 + 700 * core_period;
    env.host.access(1'b1, 16'h0070, 16'h0456, status, value);
    if (status != 2)
      env.state.error($sformatf("write during the core reset answered %02h, expected 02", status));
    env.host.access(1'b0, 16'h0070, 0, status, value);
    if (status != 2 || value != 0)
      env.state.error($sformatf("read during the core reset answered %02h with %04h, expected 02 and 0", status, value));

    // Start a write so that its byte 5 is sampled on the first ring edge after the reset ends
    do
      @(negedge ring.clk);
    while ($realtime + 7.5 * RING_PERIOD < release_time);
    #1;
    fork
      env.host.access(1'b1, 16'h0071, 16'h0789, write_status, value);
    join_none
    wait (pixels.rst_n === 1'b1);
    $display("[%0t ns] ring: core reset released", $realtime);
    env.host.cycles(30);
    $display("[%0t ns] ring: write at the end of the core reset answered %02h", $realtime, write_status);
    if (write_status != 1 && write_status != 2)
      env.state.error($sformatf("write at the end of the core reset answered %02h", write_status));
    env.check_register(16'h0071, (write_status == 1) ? 16'h0789 : 0);
    env.check_register(16'h0070, 0);
    env.check_register(16'h0073, 0);
    env.write_register(16'h0072, 16'h0ABC);
    env.check_register(16'h0072, 16'h0ABC);
    check_reset_values(1'b1);
  endtask

  // Every register group of every plane and the top read their reset values
  task automatic check_reset_values(bit every = 1'b0);
    int addresses[$];
    int offsets[$] = '{'h000, 'h011, 'h03F, 'h040, 'h043, 'h044, 'h046, 'h060, 'h07F, 'h080, 'h08B, 'h090, 'h09B, 'h0A0,
                       'h0AF};

    // Read every plane register after a core reset, when nearly all of them held other values before it
    if (every) begin
      offsets.delete();
      for (int offset = 0; offset < 'hB0; offset++)
        if (register_shadow::plane_register(offset))
          offsets.push_back(offset);
    end
    for (int plane = 0; plane < 4; plane++)
      foreach (offsets[i])
        addresses.push_back((plane << 10) | offsets[i]);
    addresses.push_back(16'h1001);
    addresses.push_back(16'h1004);
    addresses.push_back(16'h1006);
    addresses.push_back(16'h1007);
    env.check_all(addresses);
    $display("[%0t ns] ring: %0d registers read back at their reset values", $realtime, addresses.size());
  endtask

  // Ring reset after byte 6 of a write, and before byte 5 of another
  task automatic ring_reset_in_frame();
    int value;
    int status;
    $display("[%0t ns] ring: resets inside frames", $realtime);
    env.write_register(16'h0065, 16'h0ABC);
    env.write_register(16'h0066, 16'h0123);
    env.host.cycles(1);
    #1;
    fork
      env.host.access(1'b1, 16'h0065, 16'h0321, status, value);
    join_none
    env.host.cycles(8);
    env.ring_reset(4);
    env.host.cycles(2);
    #1;
    env.check_register(16'h0065, 16'h0321);

    env.host.cycles(1);
    #1;
    fork
      env.host.access(1'b1, 16'h0066, 16'h0654, status, value);
    join_none
    env.host.cycles(6);
    env.ring_reset(4);

    // Let the idle byte before the next frame be the first one the node acts on
    env.host.cycles(2);
    #1;
    env.check_register(16'h0066, 16'h0123);
    env.check_register(16'h0065, 16'h0321);
  endtask

  // Map far ahead, each lane in turn the first to run out of bank credits
  task automatic run_credits();
    int unaligned = 0;
    realtime began;
    common_start();
    foreach (cases.lines[i])
      if (cases.lines[i].vsync && cases.lines[i].frame == 1)
        unaligned = i;
    env.wait_lines_started(unaligned + 1);

    // Every lane drops the records that follow and returns all that they were charged, so the map never waits long
    began = $realtime;
    while (env.state.records_done < cases.records.size() && $realtime < began + 150us)
      @(negedge pixels.clk);
    if (env.state.records_done < cases.records.size()) begin
      env.state.error($sformatf("%0d of %0d records sent 150 us after the frame start with no line 0 segment",
                                env.state.records_done, cases.records.size()));
      return;
    end
    $display("[%0t ns] map: dropped records and the line 0 record sent in %0.1f us", $realtime,
             ($realtime - began) / 1000.0);
    wait_all_lines();
  endtask

  // Records that reach the banks as the line before theirs ends
  task automatic run_late();
    common_start();
    wait_all_lines();
  endtask

  // The late run's lines, then records cut in plane W lane 1 as its lanes restart
  task automatic run_abort();
    common_start();
    wait_all_lines();
  endtask

  // Long and short codes, clamping and special grays
  task automatic run_codes();
    common_start();
    env.wait_lines_checked(10);
    env.pixels_enabled = 1'b0;
    env.load_registers(1);
    env.state.holds_released++;
    env.pixels_enabled = 1'b1;
    wait_all_lines();
  endtask

  // Frame at 2,560 with a width of 3,840 written between its lines, then frames at 3,840 with one plane on
  // 12-bit codes
  task automatic run_wide();
    realtime parsed;
    common_start();
    env.wait_lines_started(1);

    // Let the parser take the headers of the records made for 2,560 before the width changes
    while (env.state.records_done < 4)
      @(negedge pixels.clk);
    parsed = $realtime;
    while ($realtime < parsed + 3000.0)
      @(negedge pixels.clk);
    env.load_registers(1);
    env.check_register(16'h1006, 3840);
    env.state.lines_released++;

    // New codes for plane B in blanking, then the records made for 3,840
    env.wait_lines_checked(2);
    env.load_registers(2);
    env.state.holds_released++;
    wait_all_lines();
  endtask

  // Beats that come too soon, and irregular beats that don't
  task automatic run_overrun();
    int value;
    common_start();

    // Line 1 overruns in mid-line and line 2 is corrected again
    env.wait_lines_checked(3);
    check_underflow_flags(4'b1111, 1'b1);
    env.state.holds_released++;

    // Line 3 has beats two and three cycles apart
    env.wait_lines_checked(4);
    env.core_cycles(40);
    env.read_register(16'h1000, value);
    if (value != 0)
      env.state.error($sformatf("STATUS is %04h after a line without overrun, expected 0", value));
    if (pixels.underflow !== 1'b0)
      env.state.error("pix_underflow set after a line without overrun");
    env.state.holds_released++;

    // A line start and a frame start carried by overrun beats
    wait_all_lines();
    check_underflow_flags(4'b1111, 1'b1);
    env.check_register(16'h1002, 2);
  endtask

  // Four-lane derivative at 3,840 pixels and a beat every cycle
  task automatic run_four();
    common_start();
    wait_all_lines();
    report_line_cycles();
    report_latency();
  endtask

  initial begin
    int failures;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    #0;
    $timeformat(-9, 1, "", 0);
    $display("[%0t ns] run %s, %0d lanes, core clock %0.2f ns", $realtime, test, LANES, core_period);
    failures = check_vectors();
    cases = new(test, LANES);
    if (!cases.load()) begin
      $display("BENCH FAIL cannot use tests/cases/%s", test);
      $finish;
    end
    $display("[%0t ns] %0d records, %0d lines, %0d register sets", $realtime, cases.records.size(), cases.lines.size(),
             cases.register_sets.size());
    env = new(pixels, map, ring, cases, core_period, MAP_PERIOD, RING_PERIOD, LANES);
    env.state.errors += failures;
    env.start();
    case (test)
      "workload": run_workload();
      "dense": run_dense();
      "reset_core": run_reset_core();
      "reset_map": run_reset_map();
      "faults": run_faults();
      "underflow": run_underflow();
      "ring": run_ring();
      "codes": run_codes();
      "credits": run_credits();
      "late": run_late();
      "abort": run_abort();
      "wide": run_wide();
      "overrun": run_overrun();
      "four": run_four();
      default: env.state.error({"unknown run ", test});
    endcase
    if (env.mapper.stalls_seen != env.mapper.stalls_expected)
      env.state.error($sformatf("map port stopped %0d times for bank credits, expected %0d", env.mapper.stalls_seen,
                                env.mapper.stalls_expected));
    $display("[%0t ns] %0d lines, %0d beats checked (%0d subpixels corrected, %0d uncorrected)", $realtime,
             env.state.lines_checked, env.output_check.beats_checked, env.output_check.pixels_corrected,
             env.output_check.pixels_uncorrected);
    $display("[%0t ns] %0d ring frames sent, %0d ring bytes checked", $realtime, env.host.frames_sent,
             env.host.bytes_checked);
    env.output_check.summary();
    if (env.state.errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test, env.state.errors);
    end else begin
      foreach (figures[i])
        $display("%s", figures[i]);
      $display("BENCH PASS");
    end
    $finish;
  end
endmodule

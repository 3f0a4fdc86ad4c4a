// Bench environment

class bench_env;
  virtual pixel_if pixels;
  virtual map_if map;
  virtual ring_if ring;
  bench_cases cases;
  bench_state state;
  register_shadow shadow;
  pixel_checker output_check;
  pixel_source source;
  map_source mapper;
  ring_host host;
  real core_period;
  int lanes;
  bit pixels_enabled = 0;
  bit core_reset_seen = 0;
  int core_edges_since_release = 0;
  longint cycle = 0;

  function new(virtual pixel_if pixel_port, virtual map_if map_port, virtual ring_if ring_port, bench_cases run_cases,
               real period, real map_period, real ring_period, int lane_count);
    pixels = pixel_port;
    map = map_port;
    ring = ring_port;
    cases = run_cases;
    core_period = period;
    lanes = lane_count;
    state = new(period);
    shadow = new(lane_count);
    output_check = new(pixel_port, run_cases, state, shadow, lane_count);
    source = new(pixel_port, run_cases, state, output_check, shadow, 17);
    mapper = new(map_port, pixel_port, run_cases, state, map_period);
    host = new(ring_port, state, output_check, ring_period);
  endfunction

  function void start();
    fork
      pixel_loop();
      host.run();
      mapper.monitor();
    join_none
  endfunction

  task start_map();
    fork
      mapper.run();
    join_none
  endtask

  // Check the pixel outputs and drive the next beat on every falling edge
  task pixel_loop();
    bit reset_at_edge;
    fork
      forever begin
        @(posedge pixels.clk);
        reset_at_edge = !pixels.rst_n;
      end
    join_none
    pixels.in_valid = 1'b0;
    pixels.in_hsync = 1'b0;
    pixels.in_vsync = 1'b0;
    pixels.in_data = '0;
    forever begin
      pixel_entry entry;
      bit active;
      @(negedge pixels.clk);
      cycle++;
      core_edges_since_release = reset_at_edge ? 0 : core_edges_since_release + 1;
      if (pixels.rst_n !== 1'b1) begin
        if (!core_reset_seen)
          output_check.core_reset();
        core_reset_seen = 1'b1;
      end else begin
        core_reset_seen = 1'b0;
      end
      output_check.check(cycle);
      entry = source.step(pixels_enabled);
      pixels.in_valid = entry.valid;
      pixels.in_hsync = entry.hsync;
      pixels.in_vsync = entry.vsync;
      pixels.in_data = entry.data;
      entry.sampled = $realtime + core_period / 2.0;
      active = pixels.rst_n === 1'b1 && core_edges_since_release + 1 >= 3;
      if (!active)
        entry = pixel_checker::idle_entry();
      if (entry.valid && output_check.first_input_cycle < 0)
        output_check.first_input_cycle = cycle;
      output_check.push(entry);
    end
  endtask

  // Register access through the ring, checked against the shadow
  task write_register(int address, int data, int expect_status = 1);
    int status;
    int value;
    host.access(1'b1, address, data, status, value);
    if (expect_status >= 0 && status != expect_status)
      state.error($sformatf("ring write %04h = %04h answered status %02h, expected %02h", address, data, status,
                            expect_status));
  endtask

  task read_register(int address, output int value, input int expect_status = 1);
    int status;
    host.access(1'b0, address, 0, status, value);
    if (expect_status >= 0 && status != expect_status)
      state.error($sformatf("ring read %04h answered status %02h, expected %02h", address, status, expect_status));
  endtask

  task check_register(int address, int expected, int mask = 'hFFFF);
    int value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      state.error($sformatf("ring read %04h returned %04h, expected %04h (mask %04h)", address, value, expected, mask));
  endtask

  // Queue many accesses back to back, then collect the answers
  task write_all(int addresses[$], int values[$]);
    int tags[$];
    foreach (addresses[i])
      tags.push_back(host.post(1'b1, addresses[i], values[i]));
    foreach (tags[i]) begin
      int status;
      int value;
      host.collect(tags[i], 40 + 8 * tags.size(), status, value);
      if (status != 1)
        state.error($sformatf("ring write %04h answered status %02h", addresses[i], status));
    end
  endtask

  task check_all(int addresses[$]);
    int tags[$];
    foreach (addresses[i])
      tags.push_back(host.post(1'b0, addresses[i], 0));
    foreach (tags[i]) begin
      int status;
      int value;
      host.collect(tags[i], 40 + 8 * tags.size(), status, value);
      if (status != 1 || value != shadow.read(addresses[i]))
        state.error($sformatf("ring read %04h answered status %02h with %04h, expected 01 with %04h", addresses[i],
                              status, value, shadow.read(addresses[i])));
    end
  endtask

  task load_registers(int set);
    int count = cases.register_count(set);
    int tags[$];
    $display("[%0t ns] ring: writing register set %0d (%0d writes)", $realtime, set, count);
    for (int i = 0; i < count; i++) begin
      bit [31:0] word = cases.register_write(set, i);
      tags.push_back(host.post(1'b1, word[31:16], word[15:0]));
    end
    foreach (tags[i]) begin
      int status;
      int value;
      host.collect(tags[i], 40 + 8 * count, status, value);
      if (status != 1)
        state.error($sformatf("register set %0d write %0d answered status %02h", set, i, status));
    end
    $display("[%0t ns] ring: register set %0d written", $realtime, set);
  endtask

  // Resets change 1 ns after a rising edge, away from every sampling point
  task core_reset(int cycles);
    @(posedge pixels.clk);
    #1 pixels.rst_n = 1'b0;
    repeat (cycles) @(posedge pixels.clk);
    #1 pixels.rst_n = 1'b1;
  endtask

  task map_reset(int cycles);
    @(posedge map.clk);
    #1 map.rst_n = 1'b0;
    repeat (cycles) @(posedge map.clk);
    #1 map.rst_n = 1'b1;
  endtask

  task ring_reset(int cycles);
    @(posedge ring.clk);
    #1 ring.rst_n = 1'b0;
    host.transmit.delete();
    repeat (cycles) @(posedge ring.clk);
    #1 ring.rst_n = 1'b1;
  endtask

  task wait_lines_checked(int count);
    while (state.lines_checked < count)
      @(negedge pixels.clk);
  endtask

  task wait_lines_started(int count);
    while (state.lines_started < count)
      @(negedge pixels.clk);
  endtask

  task core_cycles(int count);
    repeat (count) @(negedge pixels.clk);
  endtask
endclass

// Ring host and node output_check

typedef struct {
  bit [7:0] data;
  bit       frame;
  int       kind;
  int       tag;
  bit       write_data_end;
  int       address;
  int       value;
} ring_entry;

class ring_host;
  virtual ring_if vif;
  bench_state state;
  pixel_checker output_check;
  real period;
  ring_entry transmit[$];
  ring_entry pending[$];
  bit reset_at_edge = 0;
  int edges_since_release = 0;
  int next_tag = 0;
  int answer_status[int];
  int answer_data[int];
  realtime answer_time[int];
  int frames_sent = 0;
  int bytes_checked = 0;

  function new(virtual ring_if port, bench_state shared, pixel_checker pixels, real clock_period);
    ring_entry blank;
    vif = port;
    state = shared;
    output_check = pixels;
    period = clock_period;
    blank = idle_entry(0);
    repeat (8) pending.push_back(blank);
  endfunction

  static function ring_entry idle_entry(bit [7:0] data);
    ring_entry entry;
    entry.data = data;
    entry.frame = 1'b0;
    entry.kind = 0;
    entry.tag = -1;
    entry.write_data_end = 1'b0;
    entry.address = 0;
    entry.value = 0;
    return entry;
  endfunction

  // Check each byte that leaves against the one that came in 8 cycles earlier.
  // A byte sampled at rising edge k is on ring_out from edge k+7, so the next node samples it 8 edges later.
  task run();
    fork
      forever begin
        @(posedge vif.clk);
        reset_at_edge = !vif.rst_n;
      end
    join_none
    vif.in_data = 8'd0;
    vif.in_frame = 1'b0;
    forever begin
      ring_entry expected;
      ring_entry next;
      bit active;
      @(negedge vif.clk);
      edges_since_release = reset_at_edge ? 0 : edges_since_release + 1;

      // Clear the delay line on a ring reset
      if (vif.rst_n !== 1'b1)
        foreach (pending[i]) pending[i] = idle_entry(0);

      // Compare the byte leaving now
      expected = pending.pop_front();
      if (vif.out_frame !== expected.frame)
        state.error($sformatf("ring_out_frame is %b, expected %b", vif.out_frame, expected.frame));
      else if (expected.kind == 0 && vif.out_data !== expected.data)
        state.error($sformatf("ring_out_data is %02h, expected the forwarded byte %02h", vif.out_data, expected.data));
      else if (expected.kind == 4)
        answer_data[expected.tag] = {vif.out_data, 8'd0};
      else if (expected.kind == 5)
        answer_data[expected.tag] |= vif.out_data;
      else if (expected.kind == 6) begin
        answer_status[expected.tag] = vif.out_data;
        answer_time[expected.tag] = $realtime + period / 2.0;
        if (output_check != null)
          output_check.end_write(expected.tag, vif.out_data == 8'h01, answer_time[expected.tag]);
      end
      bytes_checked++;

      // Drive the next byte
      next = (transmit.size() != 0) ? transmit.pop_front() : idle_entry($urandom_range(0, 255));
      vif.in_data = next.data;
      vif.in_frame = next.frame;
      active = vif.rst_n === 1'b1 && edges_since_release + 1 >= 3;
      if (!active)
        next = idle_entry(0);
      if (next.write_data_end && output_check != null)
        output_check.begin_write(next.tag, next.address, next.value, $realtime + period / 2.0);
      pending.push_back(next);
    end
  endtask

  function ring_entry frame_byte(bit [7:0] data, int kind, int tag);
    ring_entry entry = idle_entry(data);
    entry.frame = 1'b1;
    entry.kind = kind;
    entry.tag = tag;
    return entry;
  endfunction

  // One register access, with status 0 when no answer came back
  task access(bit write, bit [15:0] address, bit [15:0] data, output int status, output int read_data,
              input int extra = 0, input bit [7:0] command = 8'h00);
    int tag = post(write, address, data, extra, command);
    collect(tag, 40 + extra, status, read_data);
  endtask

  task collect(int tag, int limit, output int status, output int read_data);
    int waited = 0;
    while (!answer_status.exists(tag) && waited < limit) begin
      @(negedge vif.clk);
      waited++;
    end
    status = answer_status.exists(tag) ? answer_status[tag] : 0;
    read_data = answer_data.exists(tag) ? answer_data[tag] : 0;
  endtask

  // Queue a frame behind the others and return its tag
  function int post(bit write, bit [15:0] address, bit [15:0] data, int extra = 0, bit [7:0] command = 8'h00);
    int tag = next_tag++;
    ring_entry entry;
    bit [7:0] bytes[7];
    bytes = '{8'h20, {command[7:1], write}, address[15:8], address[7:0], data[15:8], data[7:0], 8'h00};
    transmit.push_back(idle_entry($urandom_range(0, 255)));
    for (int i = 0; i < 7; i++) begin
      int kind = 0;
      if (i == 6 || (!write && (i == 4 || i == 5)))
        kind = i;
      entry = frame_byte(bytes[i], kind, tag);
      if (write && i == 5) begin
        entry.write_data_end = 1'b1;
        entry.address = address;
        entry.value = data;
      end
      transmit.push_back(entry);
    end
    for (int i = 0; i < extra; i++)
      transmit.push_back(frame_byte($urandom_range(0, 255), 0, tag));
    frames_sent++;
    return tag;
  endfunction

  // Frames for other nodes and short frames, forwarded unchanged
  task send_raw(bit [7:0] bytes[$], input int wait_after = 12);
    post_raw(bytes);
    while (transmit.size() != 0)
      @(negedge vif.clk);
    repeat (wait_after) @(negedge vif.clk);
  endtask

  // Queue such a frame behind the others without waiting
  function void post_raw(bit [7:0] bytes[$]);
    transmit.push_back(idle_entry($urandom_range(0, 255)));
    foreach (bytes[i])
      transmit.push_back(frame_byte(bytes[i], 0, -1));
    frames_sent++;
  endfunction

  task cycles(int count);
    repeat (count) @(negedge vif.clk);
  endtask
endclass

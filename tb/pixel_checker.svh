// Pixel output checker

typedef struct {
  bit         valid;
  bit         hsync;
  bit         vsync;
  bit         free;
  bit [159:0] data;
  int         line;
  int         beat;
  realtime    sampled;
} pixel_entry;

typedef struct {
  int          plane;
  bit          top;
  int          address;
  int          old_value;
  plane_tables old_tables;
} table_write;

class pixel_checker;
  virtual pixel_if vif;
  bench_cases cases;
  bench_state state;
  register_shadow shadow;
  int lanes;
  int latency;
  pixel_entry pending[$];
  table_write writes[int];
  plane_tables old_tables[4];
  realtime window_start[4];
  realtime window_end[4];
  bit seen_new[4];
  bit switched[];
  bit underflow_allowed = 0;
  int allow_line = -1;
  int allow_beat = -1;
  int require_lines[$];
  int require_beats[$];
  bit underflow_required = 0;
  int required_check = 0;
  bit [3:0] planes_possible = 0;
  bit [3:0] planes_required = 0;
  longint beats_checked = 0;
  longint beats_free = 0;
  longint pixels_corrected = 0;
  longint pixels_uncorrected = 0;
  longint first_input_cycle;
  longint first_output_cycle;
  longint line_output_cycle[int];
  bit flag_error_reported = 0;
  int flag_checks = 0;
  int sideband_mismatches = 0;
  int clamped = 0;
  int lane_mismatches[string];
  int lane_first_beat[string];
  longint lane_first_cycle[string];

  function new(virtual pixel_if port, bench_cases run_cases, bench_state shared, register_shadow registers,
               int lane_count);
    vif = port;
    cases = run_cases;
    state = shared;
    shadow = registers;
    lanes = lane_count;
    latency = 12 + 4 / lanes;
    first_input_cycle = -1;
    first_output_cycle = -1;
    switched = new[4 * lanes];
    foreach (seen_new[p]) seen_new[p] = 1'b0;
    foreach (switched[lane]) switched[lane] = 1'b0;

    // A beat sampled at edge k is compared after edge k + latency
    repeat (latency + 1) pending.push_back(idle_entry());
  endfunction

  static function pixel_entry idle_entry();
    pixel_entry entry;
    entry.valid = 1'b0;
    entry.hsync = 1'b0;
    entry.vsync = 1'b0;
    entry.free = 1'b0;
    entry.data = '0;
    entry.line = -1;
    entry.beat = 0;
    entry.sampled = 0;
    return entry;
  endfunction

  // Forget everything that a core reset clears
  function void core_reset();
    foreach (pending[i]) pending[i] = idle_entry();
    require_lines.delete();
    require_beats.delete();
    shadow.clear();
    writes.delete();
    foreach (old_tables[p]) old_tables[p] = null;
    clear_underflow();
  endfunction

  function void clear_underflow();
    underflow_allowed = 1'b0;
    underflow_required = 1'b0;
    required_check = 0;
    planes_possible = '0;
    planes_required = '0;
    flag_error_reported = 1'b0;
  endfunction

  // Apply a ring write when its byte 5 has arrived
  function void begin_write(int tag, int address, int value, realtime arrived);
    table_write entry;
    int target = (address >> 10) & 7;
    if ((address >> 13) != 0)
      return;
    entry.plane = target;
    entry.top = target == 4;
    entry.address = address;
    entry.old_value = shadow.read(address);
    entry.old_tables = null;
    if (target < 4) begin
      entry.old_value = shadow.plane_values[target][address & 'h3FF];
      entry.old_tables = shadow.tables[target].copy();
      old_tables[target] = entry.old_tables;
      window_start[target] = arrived;
      window_end[target] = arrived + 1.0e9;
      seen_new[target] = 1'b0;
    end
    shadow.write(address, value);
    writes[tag] = entry;
  endfunction

  // Close the write's window, or take it back when the node answered not done
  function void end_write(int tag, bit done, realtime left);
    table_write entry;
    if (!writes.exists(tag))
      return;
    entry = writes[tag];
    writes.delete(tag);
    if (entry.plane < 4) begin
      if (done) begin
        window_end[entry.plane] = left;
      end else begin
        shadow.tables[entry.plane] = entry.old_tables;
        shadow.plane_values[entry.plane][entry.address & 'h3FF] = entry.old_value;
        old_tables[entry.plane] = null;
      end
    end else if (entry.top && !done) begin
      shadow.restore(entry.address, entry.old_value);
    end else if (entry.top && (entry.address & 'h3FF) == 0 && done) begin
      clear_underflow();
    end
  endfunction

  // First beat of lane `lane` (within its plane) that holds code `code` or a later one
  function int beat_of_code(int code, int lane);
    return (code * lanes + lane) / 4;
  endfunction

  // Note the underflow that a line may or must raise, and the first beats at which it may and must
  function void line_started(int index);
    line_plan line = cases.lines[index];
    int codes = line.beats * 4 / lanes;
    int require_beat = -1;
    allow_line = -1;
    for (int lane = 0; lane < 4 * lanes; lane++) begin
      lane_outcome outcome = line.lanes[lane];
      int low_beat = beat_of_code(outcome.low, lane % lanes);
      int high_beat = beat_of_code(outcome.high, lane % lanes);
      if (outcome.counted && outcome.low < codes) begin
        planes_possible[lane / lanes] = 1'b1;
        if (allow_line < 0 || low_beat < allow_beat) begin
          allow_line = index;
          allow_beat = low_beat;
        end
      end
      if (outcome.counted && outcome.high < codes && !line.has_overrun()) begin
        underflow_required = 1'b1;
        planes_required[lane / lanes] = 1'b1;
        if (require_beat < 0 || high_beat < require_beat)
          require_beat = high_beat;
      end
    end

    // Every partition counts an overrun, by the end of its line
    if (line.has_overrun()) begin
      planes_possible = 4'b1111;
      if (allow_line < 0 || line.overrun < allow_beat) begin
        allow_line = index;
        allow_beat = line.overrun;
      end
    end
    if (require_beat >= 0 && line.first_beat == 0) begin
      require_lines.push_back(index);
      require_beats.push_back(require_beat);
    end
  endfunction

  // Allow the flag once the first beat that may underflow is sampled
  function void beat_sampled(int index, int beat);
    if (index == allow_line && beat >= allow_beat)
      underflow_allowed = 1'b1;
  endfunction

  function void push(pixel_entry entry);
    pending.push_back(entry);
  endfunction

  // Corrected values that a beat may show for one subpixel
  function void corrected_values(int plane, int gray, int code, realtime sampled, output int first, output int second,
                                 output bit either);
    plane_tables now = shadow.tables[plane];
    either = 1'b0;
    if (old_tables[plane] != null && sampled < window_start[plane]) begin
      first = old_tables[plane].correct(gray, code);
      second = first;
    end else if (old_tables[plane] != null && sampled <= window_end[plane]) begin
      first = old_tables[plane].correct(gray, code);
      second = now.correct(gray, code);
      either = first != second;
    end else begin
      first = now.correct(gray, code);
      second = first;
    end
  endfunction

  // Compare the outputs after one rising edge
  function void check(longint cycle);
    pixel_entry entry = pending.pop_front();
    bit in_reset = vif.rst_n !== 1'b1;
    line_plan plan;

    if (in_reset) begin
      if (vif.out_valid !== 1'b0 || vif.out_hsync !== 1'b0 || vif.out_vsync !== 1'b0 || vif.out_data !== '0 ||
          vif.underflow !== 1'b0)
        state.error("pixel outputs not low during the core reset");
      return;
    end

    // Syncs and valid are the inputs exactly the latency late
    if (vif.out_valid !== entry.valid || vif.out_hsync !== entry.hsync || vif.out_vsync !== entry.vsync) begin
      sideband_mismatches++;
      state.error($sformatf("cycle %0d: pix_out valid/hsync/vsync %b%b%b, expected %b%b%b", cycle, vif.out_valid,
                            vif.out_hsync, vif.out_vsync, entry.valid, entry.hsync, entry.vsync),
                  (sideband_mismatches <= 4) ? 1 : 2);
    end
    if (first_output_cycle < 0 && vif.out_valid === 1'b1)
      first_output_cycle = cycle;
    if (entry.valid && entry.line >= 0 && entry.beat == 0 && !line_output_cycle.exists(entry.line))
      line_output_cycle[entry.line] = cycle;

    // Data after an overrun beat is not specified up to its line's end
    if (entry.free) begin
      beats_free++;
    end else begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int plane = 0; plane < 4; plane++) begin
          int gray = entry.data[40 * pixel + 10 * plane +: 10];
          int actual = vif.out_data[48 * pixel + 12 * plane +: 12];
          if (!entry.valid || entry.line < 0) begin
            if (actual !== 4 * gray)
              state.error($sformatf("cycle %0d: pix_out_data pixel %0d plane %0d is %0d on a beat without a line, expected %0d",
                                    cycle, pixel, plane, actual, 4 * gray));
          end else begin
            check_subpixel(cycle, entry, pixel, plane, gray, actual);
          end
        end
      end
    end
    if (entry.valid)
      beats_checked++;

    // The flag is up by the time the first beat that must underflow leaves
    while (entry.valid && require_lines.size() != 0 && require_lines[0] < entry.line) begin
      void'(require_lines.pop_front());
      void'(require_beats.pop_front());
    end
    if (entry.valid && require_lines.size() != 0 && entry.line == require_lines[0] && entry.beat == require_beats[0]) begin
      void'(require_lines.pop_front());
      void'(require_beats.pop_front());
      flag_checks++;
      if (vif.underflow !== 1'b1)
        state.error($sformatf("cycle %0d: pix_underflow low as line %0d beat %0d leaves uncorrected", cycle,
                              cases.lines[entry.line].index, entry.beat));
    end

    // Note line ends and the flag check that follows them
    if (entry.valid && entry.line >= 0) begin
      plan = cases.lines[entry.line];
      if (entry.beat == plan.first_beat + plan.beats - 1) begin
        state.lines_checked++;
        if (plan.has_overrun()) begin
          underflow_required = 1'b1;
          planes_required = 4'b1111;
        end
        if (underflow_required)
          required_check = 40;
        $display("[%0t ns] pixels: line %0d of frame %0d checked (%0d of %0d), %0d beats so far", $realtime,
                 plan.index, plan.frame, entry.line + 1, cases.lines.size(), beats_checked);
      end
    end
    if (required_check > 0) begin
      required_check--;
      if (required_check == 0 && underflow_required && vif.underflow !== 1'b1)
        state.error($sformatf("cycle %0d: pix_underflow low after a line that underflowed", cycle));
    end
    if (vif.underflow !== 1'b0 && !underflow_allowed && !flag_error_reported) begin
      flag_error_reported = 1'b1;
      state.error($sformatf("cycle %0d: pix_underflow is %b with no underflow possible", cycle, vif.underflow));
    end
  endfunction

  function void check_subpixel(longint cycle, pixel_entry entry, int pixel, int plane, int gray, int actual);
    line_plan line = cases.lines[entry.line];
    int column = 4 * entry.beat + pixel;
    int lane = plane * lanes + column % lanes;
    int code = column / lanes;
    lane_outcome outcome = line.lanes[lane];
    int plain = 4 * gray;
    int first = -1;
    int second = -1;
    bit either = 1'b0;
    bit matches_corrected;
    bit matches_plain;
    if (entry.beat == 0)
      switched[lane] = 1'b0;
    if (outcome.block >= 0 && code < outcome.high)
      corrected_values(plane, gray, cases.symbol(outcome.block, code), entry.sampled, first, second, either);
    matches_corrected = actual == first || actual == second;
    matches_plain = actual == plain;

    if (code < outcome.low) begin
      if (!matches_corrected)
        mismatch(cycle, entry, pixel, plane, lane, actual, first, second, "corrected");
    end else if (code >= outcome.high) begin
      if (!matches_plain)
        mismatch(cycle, entry, pixel, plane, lane, actual, plain, plain, "uncorrected");
    end else if (switched[lane]) begin
      if (!matches_plain)
        mismatch(cycle, entry, pixel, plane, lane, actual, plain, plain, "uncorrected after the lane's underflow");
    end else if (!matches_corrected) begin
      if (matches_plain) begin
        switched[lane] = 1'b1;
        if (outcome.counted) begin
          underflow_required = 1'b1;
          planes_required[plane] = 1'b1;
        end
      end else begin
        mismatch(cycle, entry, pixel, plane, lane, actual, first, plain, "corrected or uncorrected");
      end
    end

    // Keep a table change in active video monotonic
    if (either) begin
      if (actual == second && actual != first)
        seen_new[plane] = 1'b1;
      else if (actual == first && actual != second && seen_new[plane])
        state.error($sformatf("cycle %0d: line %0d beat %0d pixel %0d plane %0d went back to the old table value",
                              cycle, line.index, entry.beat, pixel, plane));
    end
    if (code < outcome.high && outcome.block >= 0 && !switched[lane] && matches_corrected) begin
      pixels_corrected++;
      if (actual != plain && (actual == 0 || actual == 4095))
        clamped++;
    end
    else
      pixels_uncorrected++;
  endfunction

  function void mismatch(longint cycle, pixel_entry entry, int pixel, int plane, int lane, int actual, int first,
                         int second, string what);
    line_plan line = cases.lines[entry.line];
    string alternative = (second != first) ? $sformatf(" or %0d", second) : "";
    string key = $sformatf("frame %0d line %0d lane %0d", line.frame, line.index, lane);
    if (!lane_mismatches.exists(key)) begin
      lane_mismatches[key] = 0;
      lane_first_beat[key] = entry.beat;
      lane_first_cycle[key] = cycle;
    end
    lane_mismatches[key]++;
    state.error($sformatf("cycle %0d: pix_out_data frame %0d line %0d beat %0d pixel %0d plane %0d (lane %0d) is %0d, expected %s %0d%s (gray %0d)",
                          cycle, line.frame, line.index, entry.beat, pixel, plane, lane, actual, what,
                          first, alternative, entry.data[40 * pixel + 10 * plane +: 10]), (lane_mismatches[key] <= 3) ? 1 : 2);
  endfunction

  // List the lanes that went wrong, with their first bad beat
  function void summary();
    $display("[%0t ns] pixels: %0d corrected subpixels clamped, %0d beats with wrong valid or syncs, %0d cycles unchecked after overruns",
             $realtime, clamped, sideband_mismatches, beats_free);
    $display("[%0t ns] pixels: underflow flag seen up at %0d beats that had to underflow", $realtime, flag_checks);
    foreach (lane_mismatches[key])
      $display("BENCH ERROR summary: %s: %0d subpixels wrong from beat %0d (cycle %0d)", key, lane_mismatches[key],
               lane_first_beat[key], lane_first_cycle[key]);
  endfunction
endclass

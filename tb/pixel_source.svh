// Pixel line source

class pixel_source;
  virtual pixel_if vif;
  bench_cases cases;
  bench_state state;
  pixel_checker output_check;
  register_shadow shadow;
  int seed;
  int margin_cycles;
  int line = 0;
  int beat = 0;
  int gap_left = 0;
  int idle_left = 0;
  int lines_held = 0;
  bit sync_waiting = 0;
  bit vsync_waiting = 0;
  bit after_overrun = 0;
  int phase;
  longint idle_count = 0;

  localparam int WAITING = 0;
  localparam int GAP = 1;
  localparam int ACTIVE = 2;
  localparam int FINISHED = 3;

  function new(virtual pixel_if port, bench_cases run_cases, bench_state shared, pixel_checker pixels,
               register_shadow registers, int gray_seed);
    vif = port;
    cases = run_cases;
    state = shared;
    output_check = pixels;
    shadow = registers;
    seed = gray_seed;
    margin_cycles = 100;
    phase = WAITING;
  endfunction

  static function bit [31:0] mix(bit [31:0] value);
    value ^= value >> 15;
    value *= 32'h2C1B3C6D;
    value ^= value >> 12;
    value *= 32'h297A2D39;
    value ^= value >> 15;
    return value;
  endfunction

  // Gray of one subpixel for a line's pattern
  function int gray(int pattern, int index, int position, int pixel, int plane);
    bit [31:0] value = mix(seed * 32'h9E3779B1 + index * 32'h85EBCA77 + position * 32'hC2B2AE3D +
                           pixel * 32'h27D4EB2F + plane * 32'h165667B1);
    int specials[20];
    if (pattern == 0)
      return value[9:0];
    specials = '{0, 1, 31, 32, 511, 512, 1022, 1023, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int band = 0; band < 4; band++) begin
      int anchor = shadow.tables[plane].anchors[band];
      specials[8 + 3 * band] = anchor > 0 ? anchor - 1 : 0;
      specials[9 + 3 * band] = anchor;
      specials[10 + 3 * band] = anchor < 1023 ? anchor + 1 : 1023;
    end
    return specials[(position + index + 4 * pixel + value[1:0]) % 20];
  endfunction

  function bit ready_for(line_plan plan);
    if (plan.hold && state.lines_released <= lines_held)
      return 1'b0;
    if (plan.wait_records == 0)
      return 1'b1;
    if (state.records_done < plan.wait_records)
      return 1'b0;
    return $realtime >= state.record_done_time[plan.wait_records - 1] + margin_cycles * state.core_period;
  endfunction

  // Count the later lines whose records have all been sent, once the lane buffers have filled and while
  // records remain to be sent
  function void note_lead();
    int lead = state.records_done - line - 1;
    if (!state.map_stopped || state.records_done >= cases.records.size() || cases.lines[line].continued)
      return;
    if (state.lead_lines < 0 || lead < state.lead_lines)
      state.lead_lines = lead;
  endfunction

  // Cycles from one beat of a line to its next
  function int beat_gap(line_plan plan, int beat);
    bit [31:0] draw;
    if (plan.has_overrun() && plan.overrun == beat + 1)
      return 1;
    if (plan.irregular) begin
      draw = mix(plan.index * 32'h3C6EF372 + beat * 32'h61C88647 + seed);
      return 2 + int'(draw[0]);
    end
    return plan.spacing;
  endfunction

  // Choose the beat for the next rising edge
  function pixel_entry step(bit drive);
    pixel_entry entry = pixel_checker::idle_entry();
    line_plan plan;
    idle_count++;
    entry.data = {mix(idle_count * 7 + 1), mix(idle_count * 7 + 2), mix(idle_count * 7 + 3), mix(idle_count * 7 + 4),
                  mix(idle_count * 7 + 5)};
    if (phase == WAITING && line < cases.lines.size() && drive && ready_for(cases.lines[line])) begin
      phase = GAP;
      gap_left = cases.lines[line].gap;
      if (cases.lines[line].hold)
        lines_held++;
    end
    if (phase == GAP) begin
      plan = cases.lines[line];
      gap_left--;
      if (gap_left < 2 && !plan.continued) begin
        entry.hsync = 1'b1;
        entry.vsync = plan.vsync;
      end
      if (gap_left <= 0) begin
        phase = ACTIVE;
        idle_left = 0;
        after_overrun = 1'b0;
      end
      beat = 0;
    end else if (phase == ACTIVE && idle_left > 0) begin

      // Idle cycle between two beats, which may carry the next line's syncs
      idle_left--;
      entry.free = after_overrun;
      if (sync_waiting) begin
        entry.hsync = 1'b1;
        entry.vsync = vsync_waiting;
        sync_waiting = 1'b0;
      end
    end else if (phase == ACTIVE) begin
      plan = cases.lines[line];
      if (beat == 0) begin
        state.lines_started++;
        output_check.line_started(line);
        note_lead();
      end
      entry.valid = 1'b1;
      entry.line = line;
      entry.beat = plan.first_beat + beat;
      after_overrun = plan.has_overrun() && entry.beat >= plan.overrun;
      entry.free = after_overrun;
      output_check.beat_sampled(line, entry.beat);
      for (int pixel = 0; pixel < 4; pixel++)
        for (int plane = 0; plane < 4; plane++)
          entry.data[40 * pixel + 10 * plane +: 10] = gray(plan.gray, line, entry.beat, pixel, plane);
      beat++;
      if (beat == plan.beats) begin
        state.lines_ended++;
        line++;
        beat = 0;
        after_overrun = 1'b0;
        if (line < cases.lines.size() && cases.lines[line].back_to_back) begin
          line_plan next = cases.lines[line];
          idle_left = ((next.has_overrun() && next.overrun == 0) ? 1 : next.spacing) - 1;
          if (next.sync_idle && idle_left > 0) begin
            sync_waiting = 1'b1;
            vsync_waiting = next.vsync;
          end else begin
            entry.hsync = 1'b1;
            entry.vsync = next.vsync;
          end
        end else begin
          phase = (line < cases.lines.size()) ? WAITING : FINISHED;
        end
      end else begin
        idle_left = beat_gap(plan, entry.beat) - 1;
      end
    end
    return entry;
  endfunction
endclass

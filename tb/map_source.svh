// Map stream source

class map_source;
  virtual map_if vif;
  virtual pixel_if core;
  bench_cases cases;
  bench_state state;
  real half_period;
  int words_sent = 0;
  int stalls_expected = 0;
  int stalls_seen = 0;

  function new(virtual map_if port, virtual pixel_if core_port, bench_cases run_cases, bench_state shared,
               real period);
    vif = port;
    core = core_port;
    cases = run_cases;
    state = shared;
    half_period = period / 2.0;
  endfunction

  function void idle();
    vif.tvalid = 1'b0;
    vif.tlast = 1'b0;
    vif.tuser = 1'b0;
    vif.tdata = {$urandom(), $urandom()};
  endfunction

  // Offer one word from a falling edge until a rising edge takes it
  task offer(bit [67:0] word);
    vif.tvalid = 1'b1;
    vif.tdata = word[63:0];
    vif.tlast = word[64];
    vif.tuser = word[65];
    forever begin
      #(half_period - 0.01);
      if (vif.tready === 1'b1) begin
        if (vif.rst_n !== 1'b1 || core.rst_n !== 1'b1)
          state.error("map word accepted during a reset");
        words_sent++;
        if (word[64])
          state.tlast_time.push_back($realtime);
        @(negedge vif.clk);
        break;
      end
      @(negedge vif.clk);
    end
  endtask

  // Send every record in order, keeping to its gates
  task run();
    int holds = 0;
    fork
      watch_stalls();
    join_none
    idle();
    @(negedge vif.clk);
    foreach (cases.records[r]) begin
      record_plan record = cases.records[r];
      while ((record.gate != 16'hFFFF && state.lines_started <= record.gate) ||
             (record.hold && state.holds_released <= holds)) begin
        idle();
        @(negedge vif.clk);
      end
      if (record.hold)
        holds++;
      for (int w = 0; w < record.words; w++) begin
        if (record.pause_at != 0 && w == record.pause_at) begin
          while (record.pause_until != 16'hFFFF ? state.lines_ended <= record.pause_until : !state.pause_released) begin
            idle();
            @(negedge vif.clk);
          end
        end
        offer(cases.map_word(record.start + w));
      end
      state.records_done++;
      state.record_done_time.push_back($realtime);
      if (state.records_done % 4 == 0 || state.records_done == cases.records.size())
        $display("[%0t ns] map: %0d of %0d records sent", $realtime, state.records_done, cases.records.size());
      idle();
    end
    idle();
  endtask

  // Check where the port stops each time the parser waits for bank credits.
  // The FIFO's memories then hold the next 256 words and up to 3 more wait on the core side.
  task watch_stalls();
    int stopped = -1;
    foreach (cases.records[r])
      if (cases.records[r].stall_at != 0)
        stalls_expected++;
    foreach (cases.records[r]) begin
      int waiting = cases.records[r].start + cases.records[r].stall_at;
      int refused = 0;
      int held;
      if (cases.records[r].stall_at == 0)
        continue;

      // Wait for the port to move on from the previous stop, then for the next one
      while (words_sent <= stopped)
        @(negedge vif.clk);
      while (refused < 200) begin
        @(negedge vif.clk);
        refused = (vif.tvalid === 1'b1 && vif.tready !== 1'b1) ? refused + 1 : 0;
      end
      stopped = words_sent;
      held = words_sent - waiting;
      stalls_seen++;
      if (held < 256 || held > 259)
        state.error($sformatf("map port stopped with %0d words behind the parser's wait in record %0d, expected 256 to 259",
                              held, r));
      else
        $display("[%0t ns] map: port stopped with %0d words held behind record %0d word %0d", $realtime, held, r,
                 cases.records[r].stall_at);
    end
  endtask

  // Watch that no word is taken while a domain behind the port is in reset, and note the first time that
  // the port holds a word back for 100 cycles, which happens once the lane buffers are full. Until then
  // the port must take every word in the cycle it is offered.
  task monitor();
    int refused = 0;
    int settled = 0;
    bit holding;
    forever begin
      @(negedge vif.clk);
      #1;

      // Skip the cycles in and just after a reset, where map_tready follows the reset
      settled = (vif.rst_n === 1'b1 && core.rst_n === 1'b1) ? settled + 1 : 0;
      holding = vif.tvalid === 1'b1 && vif.tready !== 1'b1 && settled > 8;
      if (!holding && refused != 0 && !state.map_stopped) begin
        state.error($sformatf("map_tready held a word for %0d cycles after %0d words, before the lane buffers filled (bound 0)",
                              refused, words_sent));
      end
      refused = holding ? refused + 1 : 0;
      if (refused == 100 && !state.map_stopped) begin
        state.map_stopped = 1'b1;
        $display("[%0t ns] map: port first held a word for 100 cycles after %0d records", $realtime, state.records_done);
        $display("[%0t ns] map: %0d words taken before it, none of them held (bound 0 cycles)", $realtime, words_sent);
      end
      if ((vif.rst_n !== 1'b1 || core.rst_n !== 1'b1) && vif.tready !== 1'b0)
        state.error($sformatf("map_tready is %b during a reset (map_rst_n %b, core_rst_n %b)",
                              vif.tready, vif.rst_n, core.rst_n));
    end
  endtask
endclass

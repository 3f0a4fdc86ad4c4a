// Map stream source

class map_source;
  virtual map_if vif;
  virtual pixel_if core;
  bench_cases cases;
  bench_state state;
  real half_period;
  int words_sent = 0;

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

  // Watch that no word is taken while a domain behind the port is in reset
  task monitor();
    forever begin
      @(negedge vif.clk);
      #1;
      if ((vif.rst_n !== 1'b1 || core.rst_n !== 1'b1) && vif.tready !== 1'b0)
        state.error($sformatf("map_tready is %b during a reset (map_rst_n %b, core_rst_n %b)",
                              vif.tready, vif.rst_n, core.rst_n));
    end
  endtask
endclass

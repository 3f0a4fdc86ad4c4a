// Progress shared by the bench's sources

class bench_state;
  real core_period;
  int records_done = 0;
  realtime record_done_time[$];
  realtime tlast_time[$];
  int holds_released = 0;
  int lines_released = 0;
  bit pause_released = 0;
  int lines_started = 0;
  int lines_ended = 0;
  int lines_checked = 0;
  int errors = 0;
  int reported = 0;
  bit map_stopped = 0;
  int lead_lines = -1;

  function new(real period);
    core_period = period;
  endfunction

  // Count an error and print the first 30 (print mode 1 always prints, 2 never does)
  function void error(string text, int print_mode = 0);
    errors++;
    if (print_mode == 1 || (print_mode == 0 && reported < 30)) begin
      if (print_mode == 0)
        reported++;
      $display("BENCH ERROR at %0t ns: %s", $realtime, text);
    end
  endfunction
endclass

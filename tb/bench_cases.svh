// Generated case files of one run

class lane_outcome;
  int block;
  int low;
  int high;
  bit counted;
endclass

class line_plan;
  int index;
  int frame;
  bit vsync;
  bit back_to_back;
  bit continued;
  bit irregular;
  bit sync_idle;
  bit hold;
  int first_beat;
  int gray;
  int gap;
  int beats;
  int wait_records;
  int spacing;
  int width;
  int overrun;
  lane_outcome lanes[];

  function bit has_overrun();
    return overrun != 'hFFFF;
  endfunction
endclass

class record_plan;
  int start;
  int words;
  int gate;
  bit hold;
  int pause_at;
  int pause_until;
  int stall_at;
endclass

class bench_cases;
  string name;
  int lanes;
  bit [31:0] register_words[0:8191];
  bit [67:0] map_words[0:32767];
  bit [63:0] record_words[0:1023];
  bit [63:0] line_words[0:65535];
  bit [63:0] symbol_words[0:65535];
  int register_sets[$];
  line_plan lines[$];
  record_plan records[$];

  function new(string run, int lane_count);
    name = run;
    lanes = lane_count;
  endfunction

  // Read every file, or return 0 with the reason printed
  function bit load();
    string folder = {"tests/cases/", name, "/"};
    int stride = 3 + 4 * lanes;
    $readmemh({folder, "registers.hex"}, register_words);
    $readmemh({folder, "map.hex"}, map_words);
    $readmemh({folder, "records.hex"}, record_words);
    $readmemh({folder, "lines.hex"}, line_words);
    $readmemh({folder, "symbols.hex"}, symbol_words);
    if (map_words[0] == 0 || line_words[0] == 0) begin
      $display("BENCH ERROR tests/cases/%s has no map words or no lines", name);
      return 0;
    end
    if (line_words[2][55:48] != lanes) begin
      $display("BENCH ERROR tests/cases/%s was made for %0d lanes, the bench is built for %0d", name,
               line_words[2][55:48], lanes);
      return 0;
    end

    // Find the register sets
    for (int i = 1; i <= register_words[0]; i++)
      if (register_words[i][31:16] == 16'hFFFF) register_sets.push_back(i);

    // Unpack the records
    for (int i = 0; i < record_words[0] / 2; i++) begin
      record_plan record = new();
      bit [63:0] first = record_words[1 + 2 * i];
      bit [63:0] second = record_words[2 + 2 * i];
      record.start = first[63:40];
      record.words = first[39:24];
      record.gate = first[23:8];
      record.hold = first[0];
      record.pause_at = second[47:32];
      record.pause_until = second[31:16];
      record.stall_at = second[15:0];
      records.push_back(record);
    end

    // Unpack the line plans
    for (int i = 0; i < line_words[0] / stride; i++) begin
      line_plan line = new();
      bit [63:0] head = line_words[1 + stride * i];
      bit [63:0] where = line_words[2 + stride * i];
      bit [63:0] shape = line_words[3 + stride * i];
      line.gray = head[63:56];
      line.vsync = head[48];
      line.back_to_back = head[49];
      line.continued = head[50];
      line.irregular = head[51];
      line.sync_idle = head[52];
      line.hold = head[53];
      line.gap = head[47:32];
      line.beats = head[31:16];
      line.wait_records = head[15:0];
      line.spacing = where[63:56];
      line.first_beat = where[47:32];
      line.frame = where[31:16];
      line.index = where[11:0];
      line.width = shape[31:16];
      line.overrun = shape[15:0];
      line.lanes = new[4 * lanes];
      for (int lane = 0; lane < 4 * lanes; lane++) begin
        bit [63:0] word = line_words[4 + stride * i + lane];
        line.lanes[lane] = new();
        line.lanes[lane].block = (word[63:48] == 16'hFFFF) ? -1 : int'(word[63:48]);
        line.lanes[lane].low = word[47:32];
        line.lanes[lane].high = word[31:16];
        line.lanes[lane].counted = word[0];
      end
      lines.push_back(line);
    end
    return 1;
  endfunction

  function int register_count(int set);
    return register_words[register_sets[set]][15:0];
  endfunction

  function bit [31:0] register_write(int set, int index);
    return register_words[register_sets[set] + 1 + index];
  endfunction

  // Symbol of code `code` in the block that starts at word `block`
  function int symbol(int block, int code);
    bit [63:0] word = symbol_words[1 + block + code / 16];
    return int'(word[4 * (code % 16) +: 4]);
  endfunction

  function bit [67:0] map_word(int index);
    return map_words[1 + index];
  endfunction
endclass

// Register map shadow

class register_shadow;
  int plane_values[4][1024];
  int lanes;
  int active_lines;
  int line_width;
  plane_tables tables[4];

  function new(int lane_count);
    lanes = lane_count;
    foreach (tables[p]) tables[p] = new();
    clear();
  endfunction

  // Return every register to its reset value
  function void clear();
    foreach (plane_values[p, a]) plane_values[p][a] = 0;
    foreach (tables[p]) tables[p].clear();
    active_lines = reset_active_lines();
    line_width = reset_line_width();
  endfunction

  function int reset_active_lines();
    return (lanes == 2) ? 1440 : 2160;
  endfunction

  function int reset_line_width();
    return (lanes == 2) ? 2560 : 3840;
  endfunction

  static function bit plane_register(int address);
    return address < 'h47 || (address >= 'h60 && address < 'h8C) ||
           (address >= 'h90 && address < 'h9C) || (address >= 'hA0 && address < 'hB0);
  endfunction

  // Stored bits of a plane register, as written
  static function int plane_stored(int address, int data);
    if (address < 'h40) return data & 'hFFF;
    if (address < 'h44) return data & 'h3FF;
    if (address < 'h47) return data & 'hFFFF;
    if (address < 'h80) return data & 'hFFF;
    if (address < 'h8C) return data & 'h1FFF;
    return data & 'hF;
  endfunction

  // Value a read returns from stored bits
  static function int plane_read(int address, int stored);
    if (address < 'h40 && (stored & 'h800) != 0) return stored | 'hF000;
    return stored;
  endfunction

  // LINE_WIDTH takes 2,560 and 3,840 and ignores every other value
  function void write(int address, int data);
    int target = (address >> 10) & 7;
    int offset = address & 'h3FF;
    if ((address >> 13) != 0) return;
    if (target < 4 && plane_register(offset)) begin
      plane_values[target][offset] = plane_stored(offset, data);
      tables[target].write(offset, data);
    end else if (target == 4 && offset == 4) begin
      active_lines = data & 'hFFF;
    end else if (target == 4 && offset == 6 && (data == 2560 || data == 3840)) begin
      line_width = data;
    end
  endfunction

  // Undo a top register write that the node answered not done
  function void restore(int address, int value);
    int offset = address & 'h3FF;
    if (offset == 4)
      active_lines = value;
    else if (offset == 6)
      line_width = value;
  endfunction

  // Expected read of a register that holds its value
  function int read(int address);
    int target = (address >> 10) & 7;
    int offset = address & 'h3FF;
    if ((address >> 13) != 0) return 0;
    if (target < 4 && plane_register(offset))
      return plane_read(offset, plane_values[target][offset]);
    if (target == 4 && offset == 4) return active_lines;
    if (target == 4 && offset == 5) return 'hD3A1;
    if (target == 4 && offset == 6) return line_width;
    if (target == 4 && offset == 7) return lanes;
    return 0;
  endfunction
endclass

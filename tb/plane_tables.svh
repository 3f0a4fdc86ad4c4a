// Plane correction tables

function automatic int sign_extend12(int value);
  return ((value & 'h800) != 0) ? (value & 'hFFF) - 4096 : (value & 'hFFF);
endfunction

// Offset interpolation, gamma-domain scaling, round and clamp
function automatic int correct_value(int gray, int column[4], int anchors[4], int recips[3], int slope);
  longint offset;
  longint fraction;
  longint value;
  int band;
  if (gray < anchors[0]) begin
    offset = column[0];
  end else if (gray >= anchors[3]) begin
    offset = column[3];
  end else begin
    band = (gray >= anchors[2]) ? 2 : (gray >= anchors[1]) ? 1 : 0;
    fraction = (longint'(gray - anchors[band]) * recips[band]) >>> 8;
    if (fraction > 255)
      fraction = 255;
    offset = column[band] + ((longint'(column[band + 1] - column[band]) * fraction) >>> 8);
  end
  value = (longint'(gray) * 16384 + offset * slope + 2048) >>> 12;
  if (value < 0)
    value = 0;
  if (value > 4095)
    value = 4095;
  return int'(value);
endfunction

class plane_tables;
  int offsets[64];
  int anchors[4];
  int recips[3];
  int slopes[32];

  function new();
    clear();
  endfunction

  function void clear();
    foreach (offsets[i]) offsets[i] = 0;
    foreach (anchors[i]) anchors[i] = 0;
    foreach (recips[i]) recips[i] = 0;
    foreach (slopes[i]) slopes[i] = 0;
  endfunction

  // Apply a register write at a plane address
  function void write(int address, int data);
    if (address < 'h40)
      offsets[address] = sign_extend12(data);
    else if (address < 'h44)
      anchors[address - 'h40] = data & 'h3FF;
    else if (address < 'h47)
      recips[address - 'h44] = data & 'hFFFF;
    else if (address >= 'h60 && address < 'h80)
      slopes[address - 'h60] = data & 'hFFF;
  endfunction

  function int correct(int gray, int code);
    int column[4];
    for (int band = 0; band < 4; band++)
      column[band] = offsets[16 * band + code];
    return correct_value(gray, column, anchors, recips, slopes[gray >> 5]);
  endfunction

  function plane_tables copy();
    plane_tables result = new();
    result.offsets = offsets;
    result.anchors = anchors;
    result.recips = recips;
    result.slopes = slopes;
    return result;
  endfunction
endclass

// Lane code decoder

module plane_lane_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [155:0] code_limit,
  input  logic [47:0]  code_offset,
  input  logic [255:0] ring_words,
  input  logic [3:0]   ring_valid,
  input  logic [3:0]   ring_zero,
  input  logic         advance,
  input  logic         load,
  input  logic [47:0]  load_bits,
  output logic [7:0]   bit_pos,
  output logic         bits_ready,
  output logic [11:0]  code_length,
  output logic [3:0]   code_index
);

  // The loop runs from the aligned register through the limit compare and a
  // one-hot select back into it. Its refill bits come from the ahead register,
  // which the ring shifter loads a cycle early from bit_pos alone, so that no
  // shifter lies inside the loop.
  logic [23:0] aligned;
  logic [23:0] ahead;
  logic [12:0] step;
  logic [11:0] window;
  logic [11:0] refill;
  logic [35:0] stream;
  logic [11:0] below_limit;
  logic [11:0] shorter_found;
  logic [23:0] aligned_next;
  logic [7:0]  bit_pos_next;
  logic [3:0]  length_value;
  logic [1:0]  slot_now;
  logic [1:0]  slot_next;
  logic [127:0] pair;
  logic [23:0] ahead_next;
  logic        ahead_valid;
  logic [3:0]  field;
  logic [3:0]  offset;

  assign window = aligned[23:12];

  // Take the refill bits at the distance moved since the ahead bits were loaded
  always_comb begin
    refill = '0;
    for (int k = 0; k <= 12; k++) begin
      refill = refill | ({12{step[k]}} & ahead[23 - k -: 12]);
    end
  end

  assign stream = {aligned, refill};

  // Compare the window against every length limit
  always_comb begin
    for (int length = 1; length <= 12; length++) begin
      below_limit[length - 1] = {1'b0, window} < code_limit[13 * (length - 1) +: 13];
    end
  end

  // Pick the shortest length whose limit lies above the window
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      shorter_found[k] = |(below_limit & ((12'd1 << k) - 12'd1));
    end
    for (int k = 0; k < 11; k++) begin
      code_length[k] = below_limit[k] & ~shorter_found[k];
    end
    code_length[11] = ~shorter_found[11];
  end

  // Step the aligned bits and the position by the chosen length
  always_comb begin
    aligned_next = '0;
    length_value = '0;
    for (int k = 0; k < 12; k++) begin
      aligned_next = aligned_next | ({24{code_length[k]}} & stream[34 - k -: 24]);
      length_value = length_value | ({4{code_length[k]}} & 4'(k + 1));
    end
  end

  assign bit_pos_next = bit_pos + {4'd0, length_value};

  // Form the symbol index from the code's low bits and the length offset
  always_comb begin
    field  = '0;
    offset = '0;
    for (int k = 0; k < 12; k++) begin
      field  = field | ({4{code_length[k]}} & 4'(window >> (11 - k)));
      offset = offset | ({4{code_length[k]}} & code_offset[4 * k +: 4]);
    end
  end

  assign code_index = field + offset;

  // Shift the ring to the 24 bits after the aligned ones, reading slots past
  // the segment end as zeros
  assign slot_now   = bit_pos[7:6];
  assign slot_next  = bit_pos[7:6] + 2'd1;
  assign pair       = {ring_words[255 - 64 * slot_now -: 64] & {64{~ring_zero[slot_now]}},
                       ring_words[255 - 64 * slot_next -: 64] & {64{~ring_zero[slot_next]}}};
  assign ahead_next = pair[103 - bit_pos[5:0] -: 24];

  // Trust the ahead bits only if they all came from filled words
  assign ahead_valid = ring_valid[slot_now] & ((bit_pos[5:0] <= 6'd16) | ring_valid[slot_next]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned    <= '0;
      bit_pos    <= '0;
      ahead      <= '0;
      step       <= '0;
      bits_ready <= 1'b0;
    end else if (load) begin
      aligned    <= load_bits[47:24];
      bit_pos    <= '0;
      ahead      <= load_bits[23:0];
      step       <= 13'd1;
      bits_ready <= 1'b1;
    end else begin
      ahead      <= ahead_next;
      bits_ready <= ahead_valid;
      if (advance) begin
        aligned <= aligned_next;
        bit_pos <= bit_pos_next;
        step    <= {code_length, 1'b0};
      end else begin
        step    <= 13'd1;
      end
    end
  end

endmodule

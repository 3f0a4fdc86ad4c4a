// Lane prefetch and decode control

module plane_lane_fetch #(
  parameter  int LANES     = 2,
  localparam int ADDR_BITS = (LANES == 2) ? 9 : 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [155:0]         code_limit,
  input  logic [47:0]          code_offset,
  input  logic [63:0]          code_sym,
  input  logic                 restart,
  input  logic [3:0]           restart_seg,
  input  logic                 halt,
  output logic [2:0]           cur_entry,
  input  logic [ADDR_BITS-1:0] cur_written,
  input  logic                 cur_closed,
  output logic [3:0]           next_seg,
  input  logic                 next_present,
  input  logic [ADDR_BITS-1:0] next_start,
  input  logic [ADDR_BITS-1:0] next_written,
  input  logic                 next_wide,
  input  logic                 next_closed,
  output logic                 read_request,
  output logic [ADDR_BITS-1:0] read_addr,
  input  logic [63:0]          read_data,
  input  logic [3:0]           fifo_count,
  output logic                 push,
  output logic [3:0]           push_sym,
  output logic                 push_first,
  output logic [3:0]           push_seg
);

  typedef enum logic [1:0] {
    STATE_HALT,
    STATE_IDLE,
    STATE_RUN
  } state_t;

  // Codes of the lane in a segment made for 2,560 or 3,840 pixels
  localparam int NARROW_CODES = 2560 / LANES;
  localparam int WIDE_CODES   = 3840 / LANES;
  localparam int CODE_BITS    = $clog2(WIDE_CODES);

  state_t               state;
  logic [3:0]           cur_seg;
  logic [ADDR_BITS-1:0] seg_written;
  logic                 seg_closed;
  logic                 seg_wide;
  logic [CODE_BITS-1:0] code_count;

  // Ring of four words that the decoder reads, filled in stream order
  logic [63:0]          ring [4];
  logic [3:0]           ring_valid;
  logic [3:0]           ring_zero;
  logic [3:0]           ring_pending;
  logic [1:0]           fill_slot;
  logic [ADDR_BITS-1:0] fill_index;
  logic [ADDR_BITS-1:0] fill_addr;
  logic [1:0]           slot_seen;

  // First two words of the next segment
  logic [63:0] lead_word [2];
  logic [1:0]  lead_valid;
  logic        lead_zero;
  logic [1:0]  lead_pending;

  // Reads from decision through the bank to its capture register
  logic [2:0]  tag_body;
  logic [2:0]  tag_lead0;
  logic [2:0]  tag_lead1;
  logic [1:0]  tag_slot [3];

  // Decoded code on its way to the symbol FIFO
  logic        code_valid;
  logic        code_stop;
  logic [3:0]  code_index_q;
  logic        code_first;
  logic [3:0]  code_seg;

  logic [255:0] ring_words;
  logic [7:0]   bit_pos;
  logic         bits_ready;
  logic [11:0]  code_length;
  logic [3:0]   code_index;

  logic               stopping;
  logic               flush;
  logic               room;
  logic               fire;
  logic               last_code;
  logic               leads_ready;
  logic               resume;
  logic               switch_seg;
  logic               load;
  logic               fetching;
  logic               fill_free;
  logic               body_want;
  logic               zero_fill;
  logic               lead0_want;
  logic               lead1_want;
  logic               lead1_zero;
  logic               lead0_issue;
  logic               lead1_issue;
  logic               body_issue;
  logic               drop_body;
  logic               drop_lead;
  logic [ADDR_BITS:0] fill_gap;
  logic [3:0]         end_in_behind;
  logic [3:0]         end_passed_behind;
  logic [1:0]         behind_index;
  logic               end_in_word;
  logic               end_passed;
  logic [11:0]        past_end;
  logic [1:0]         slot_now;

  // Lay the ring out for the decoder, slot 0 first
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ring_words[255 - 64 * s -: 64] = ring[s];
    end
  end

  plane_lane_decode u_decode (
    .clk         (clk),
    .rst_n       (rst_n),
    .code_limit  (code_limit),
    .code_offset (code_offset),
    .ring_words  (ring_words),
    .ring_valid  (ring_valid),
    .ring_zero   (ring_zero),
    .advance     (fire),
    .load        (load),
    .load_bits   (lead_word[0][63:16]),
    .bit_pos     (bit_pos),
    .bits_ready  (bits_ready),
    .code_length (code_length),
    .code_index  (code_index)
  );

  assign cur_entry = cur_seg[2:0];

  // Decide this cycle's decode step. The segment's last code and the move to
  // the next segment share one cycle when that segment's first two words are
  // in, so no cycle is lost at a line end.
  assign stopping    = code_valid & code_stop;
  assign flush       = restart | halt;
  assign room        = ({1'b0, fifo_count} + {4'd0, code_valid}) < 5'd8;
  assign fire        = (state == STATE_RUN) & bits_ready & room & ~stopping & ~flush;
  assign last_code   = seg_wide ? (code_count == CODE_BITS'(WIDE_CODES - 1)) : (code_count == CODE_BITS'(NARROW_CODES - 1));
  assign leads_ready = &lead_valid;
  assign resume      = (state == STATE_IDLE) & leads_ready & ~stopping & ~flush;
  assign switch_seg  = fire & last_code & leads_ready;
  assign load        = resume | switch_seg;

  // Find whether the segment ends in the word under the decoder or before it.
  // That word lies d slots behind the fill slot and d words behind
  // fill_index, with d = 4 when all four slots are in use. The flags for each
  // d come from registers alone, so that only the choice of d follows bit_pos
  // and the index arithmetic stays out of the decode cycle.
  assign fill_gap = {1'b0, fill_index} - {1'b0, seg_written};

  always_comb begin
    for (int d = 1; d <= 4; d++) begin
      end_in_behind[d - 1]     = seg_closed & (fill_gap == (ADDR_BITS + 1)'(d - 1));
      end_passed_behind[d - 1] = seg_closed & ~fill_gap[ADDR_BITS] & (fill_gap >= (ADDR_BITS + 1)'(d));
    end
  end

  assign slot_now     = bit_pos[7:6];
  assign behind_index = fill_slot - 2'd1 - slot_now;
  assign end_in_word  = end_in_behind[behind_index];
  assign end_passed   = end_passed_behind[behind_index];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      past_end[k] = end_passed | (end_in_word & (bit_pos[5:0] > 6'(63 - k)));
    end
  end

  // Fill the ring from the current segment, with zeros past its end
  assign fetching   = state == STATE_RUN;
  assign fill_free  = ~ring_valid[fill_slot] & ~ring_pending[fill_slot];
  assign body_want  = fetching & fill_free & (fill_index < seg_written);
  assign zero_fill  = fetching & fill_free & seg_closed & (fill_index >= seg_written);

  // Fetch the next segment's first two words
  assign lead0_want = (state != STATE_HALT) & next_present & ~lead_valid[0] & ~lead_pending[0];
  assign lead1_want = (state != STATE_HALT) & next_present & ~lead_valid[1] & ~lead_pending[1] & (next_written >= ADDR_BITS'(2));
  assign lead1_zero = (state != STATE_HALT) & next_present & ~lead_valid[1] & ~lead_pending[1] & next_closed & (next_written < ADDR_BITS'(2));

  // Choose one read a cycle, the ring first. The ring asks at most once a word
  // of stream, so the lead words still arrive long before the segment ends.
  assign body_issue  = body_want;
  assign lead0_issue = lead0_want & ~body_want;
  assign lead1_issue = lead1_want & ~lead0_want & ~body_want;

  // A body read chosen as the segment changes is for the old one and is dropped
  assign drop_body = flush | load | stopping;
  assign drop_lead = flush | stopping;

  // Send the chosen read to the bank in the next cycle, so that the writer's
  // ready depends on a register alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_addr    <= '0;
    end else begin
      read_request <= ((lead0_issue | lead1_issue) & ~drop_lead) | (body_issue & ~drop_body);
      read_addr    <= body_want  ? fill_addr :
                      lead0_want ? next_start :
                      next_start + ADDR_BITS'(1);
    end
  end

  // Track the reads to the bank's capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_body  <= '0;
      tag_lead0 <= '0;
      tag_lead1 <= '0;
      for (int i = 0; i < 3; i++) begin
        tag_slot[i] <= '0;
      end
    end else begin
      tag_body    <= {tag_body[1:0] & {2{~drop_body}}, body_issue & ~drop_body};
      tag_lead0   <= {tag_lead0[1:0] & {2{~drop_lead}}, lead0_issue & ~drop_lead};
      tag_lead1   <= {tag_lead1[1:0] & {2{~drop_lead}}, lead1_issue & ~drop_lead};
      tag_slot[0] <= fill_slot;
      tag_slot[1] <= tag_slot[0];
      tag_slot[2] <= tag_slot[1];
    end
  end

  // Follow the current segment's length a cycle late. It only grows and its
  // end only appears, so a late copy delays the ring fill but never misleads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_written <= '0;
      seg_closed  <= 1'b0;
      seg_wide    <= 1'b0;
    end else if (load) begin
      seg_written <= next_written;
      seg_closed  <= next_closed;
      seg_wide    <= next_wide;
    end else begin
      seg_written <= cur_written;
      seg_closed  <= cur_closed;
    end
  end

  // Run the decoder through its segments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      cur_seg    <= '0;
      next_seg   <= '0;
      code_count <= '0;
    end else if (restart) begin
      state    <= STATE_IDLE;
      next_seg <= restart_seg;
    end else if (halt | stopping) begin
      state <= STATE_HALT;
    end else if (load) begin
      state      <= STATE_RUN;
      cur_seg    <= next_seg;
      next_seg   <= next_seg + 4'd1;
      code_count <= '0;
    end else if (fire) begin
      code_count <= code_count + CODE_BITS'(1);
      if (last_code) begin
        state <= STATE_IDLE;
      end
    end
  end

  // Hold the ring and the next segment's words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        ring[s] <= '0;
      end
      ring_valid   <= '0;
      ring_zero    <= '0;
      ring_pending <= '0;
      fill_slot    <= '0;
      fill_index   <= '0;
      fill_addr    <= '0;
      slot_seen    <= '0;
      lead_word[0] <= '0;
      lead_word[1] <= '0;
      lead_valid   <= '0;
      lead_zero    <= 1'b0;
      lead_pending <= '0;
    end else if (flush | stopping) begin
      ring_valid   <= '0;
      ring_pending <= '0;
      lead_valid   <= '0;
      lead_pending <= '0;
    end else if (load) begin
      ring[0]       <= lead_word[0];
      ring[1]       <= lead_word[1];
      ring_valid    <= 4'b0011;
      ring_zero     <= {2'b00, lead_zero, 1'b0};
      ring_pending  <= '0;
      fill_slot     <= 2'd2;
      fill_index    <= ADDR_BITS'(2);
      fill_addr     <= next_start + ADDR_BITS'(2);
      slot_seen     <= '0;
      lead_valid    <= '0;
      lead_pending  <= '0;
    end else begin
      // Free the word that the decoder has just left
      slot_seen <= slot_now;
      if (slot_now != slot_seen) begin
        ring_valid[slot_seen] <= 1'b0;
      end

      if (body_issue | zero_fill) begin
        fill_slot  <= fill_slot + 2'd1;
        fill_index <= fill_index + ADDR_BITS'(1);
      end

      if (body_issue) begin
        ring_pending[fill_slot] <= 1'b1;
        fill_addr               <= fill_addr + ADDR_BITS'(1);
      end

      if (zero_fill) begin
        ring_valid[fill_slot] <= 1'b1;
        ring_zero[fill_slot]  <= 1'b1;
      end

      if (tag_body[2]) begin
        ring[tag_slot[2]]         <= read_data;
        ring_valid[tag_slot[2]]   <= 1'b1;
        ring_zero[tag_slot[2]]    <= 1'b0;
        ring_pending[tag_slot[2]] <= 1'b0;
      end

      if (lead0_issue) begin
        lead_pending[0] <= 1'b1;
      end

      if (lead1_issue) begin
        lead_pending[1] <= 1'b1;
      end

      if (lead1_zero) begin
        lead_valid[1] <= 1'b1;
        lead_zero     <= 1'b1;
      end

      if (tag_lead0[2]) begin
        lead_word[0]    <= read_data;
        lead_valid[0]   <= 1'b1;
        lead_pending[0] <= 1'b0;
      end

      if (tag_lead1[2]) begin
        lead_word[1]    <= read_data;
        lead_zero       <= 1'b0;
        lead_valid[1]   <= 1'b1;
        lead_pending[1] <= 1'b0;
      end
    end
  end

  // Register the decoded code and whether it ran past the segment end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid   <= 1'b0;
      code_stop    <= 1'b0;
      code_index_q <= '0;
      code_first   <= 1'b0;
      code_seg     <= '0;
    end else begin
      code_valid   <= fire;
      code_stop    <= |(code_length & past_end);
      code_index_q <= code_index;
      code_first   <= code_count == '0;
      code_seg     <= cur_seg;
    end
  end

  // Look the symbol up on the way into the FIFO
  assign push       = code_valid & ~code_stop & ~flush;
  assign push_sym   = code_sym[4 * code_index_q +: 4];
  assign push_first = code_first;
  assign push_seg   = code_seg;

endmodule

// Line-header parser

module map_parser (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        stream_ready,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_last,
  input  logic        head_user,
  output logic        pop,
  output logic [3:0]  wr_valid,
  output logic        wr_abort,
  output logic        wr_last,
  output logic [1:0]  wr_lane,
  output logic [11:0] wr_line,
  output logic [63:0] wr_data,
  input  logic [15:0] cr_free,
  input  logic [3:0]  cr_buf
);

  typedef enum logic [2:0] {
    HUNT,
    LENGTHS_LOW,
    LENGTHS_HIGH,
    SEGMENT,
    ABORT
  } parser_state_t;

  parser_state_t state;
  parser_state_t state_next;

  logic [11:0]      line_index;
  logic [7:0]       length [16];
  logic             lengths_bad;
  logic [7:0]       word_bad;
  logic [3:0]       segment;
  logic             segment_open;
  logic [7:0]       remaining;
  logic [1:0]       plane;
  logic [7:0]       charge;
  logic [7:0]       charge_following;
  logic [3:0]       segment_following;
  logic             ready_now;
  logic             ready_following;
  logic [7:0]       length_over;
  logic [7:0]       give_amount;
  logic             segment_end;
  logic             word_ready;
  logic             bank_ready;
  logic             buffer_ready;
  logic             start_record;
  logic             send_word;
  logic             send_abort;
  logic [3:0]       plane_select;
  logic [15:0][8:0] bank_count;
  logic [3:0][3:0]  buffer_count;

  assign plane = segment[3:2];
  assign plane_select = 4'b0001 << plane;
  assign segment_end = remaining == 8'd1;
  assign word_ready = head_valid & stream_ready;

  // Charge a segment at least 32 words
  assign charge = (length[0] < 8'd32) ? 8'd32 : length[0];
  assign charge_following = (length[1] < 8'd32) ? 8'd32 : length[1];
  assign segment_following = segment + 4'd1;

  // Check the bank credits a cycle ahead, for the segment in hand or the one that follows it. A
  // count only falls when its own segment starts, so the registered answer is never too high.
  assign ready_now = bank_count[segment] >= {1'b0, charge};
  assign ready_following = bank_count[segment_following] >= {1'b0, charge_following};

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      bank_ready <= 1'b0;
    end else if (send_word && segment_end) begin
      bank_ready <= ready_following;
    end else begin
      bank_ready <= ready_now;
    end
  end

  // Take a returned buffer credit in the cycle it arrives
  assign buffer_ready = (buffer_count[plane] != 4'd0) | cr_buf[plane];

  // Check the lengths in a header word
  for (genvar index = 0; index < 8; index++) begin : g_length_check
    assign word_bad[index] = (head_data[8*index +: 8] < 8'd15) | (head_data[8*index +: 8] > 8'd180);
  end

  // Decide the beat and the word taken in this cycle
  always_comb begin
    pop = 1'b0;
    send_word = 1'b0;
    send_abort = 1'b0;
    case (state)
      HUNT, LENGTHS_LOW, LENGTHS_HIGH: begin
        pop = word_ready;
      end
      SEGMENT: begin
        if (word_ready && head_user) begin
          pop = ~segment_open;
        end else if (word_ready && buffer_ready && (segment_open || bank_ready)) begin
          pop = 1'b1;
          send_word = 1'b1;
        end
      end
      ABORT: begin
        send_abort = buffer_ready;
      end
      default: begin
        pop = 1'b0;
      end
    endcase
  end

  // Start a record at any word with map_tuser that is taken
  assign start_record = pop & head_user;

  // Follow the record
  always_comb begin
    state_next = state;
    if (!stream_ready) begin
      if ((state == SEGMENT || state == ABORT) && segment_open && !send_abort) begin
        state_next = ABORT;
      end else begin
        state_next = HUNT;
      end
    end else if (start_record) begin
      state_next = head_last ? HUNT : LENGTHS_LOW;
    end else begin
      case (state)
        LENGTHS_LOW: begin
          if (pop) begin
            state_next = head_last ? HUNT : LENGTHS_HIGH;
          end
        end
        LENGTHS_HIGH: begin
          if (pop) begin
            state_next = (head_last || lengths_bad || (word_bad != 8'd0)) ? HUNT : SEGMENT;
          end
        end
        SEGMENT: begin
          if (word_ready && head_user) begin
            state_next = ABORT;
          end else if (send_word && segment_end) begin
            state_next = (head_last || segment == 4'd15) ? HUNT : SEGMENT;
          end else if (send_word && head_last) begin
            state_next = ABORT;
          end
        end
        ABORT: begin
          if (send_abort) begin
            state_next = HUNT;
          end
        end
        default: begin
          state_next = state;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      state <= HUNT;
    end else begin
      state <= state_next;
    end
  end

  // Capture the header
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      line_index  <= '0;
      lengths_bad <= 1'b0;
    end else if (start_record) begin
      line_index <= head_data[11:0];
    end else if (state == LENGTHS_LOW && pop) begin
      lengths_bad <= word_bad != 8'd0;
    end
  end

  // Load the lengths and shift them down as each segment ends
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      for (int index = 0; index < 16; index++) begin
        length[index] <= '0;
      end
    end else if (state == LENGTHS_LOW && pop && !head_user) begin
      for (int index = 0; index < 8; index++) begin
        length[index] <= head_data[8*index +: 8];
      end
    end else if (state == LENGTHS_HIGH && pop && !head_user) begin
      for (int index = 0; index < 8; index++) begin
        length[8 + index] <= head_data[8*index +: 8];
      end
    end else if (send_word && segment_end) begin
      for (int index = 0; index < 15; index++) begin
        length[index] <= length[index + 1];
      end
    end
  end

  // Track the segment in hand
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      segment      <= '0;
      segment_open <= 1'b0;
      remaining    <= '0;
    end else if (start_record) begin
      segment      <= '0;
      segment_open <= 1'b0;
    end else if (state == LENGTHS_HIGH) begin
      remaining <= length[0];
    end else if (send_word && segment_end) begin
      segment      <= segment_following;
      segment_open <= 1'b0;
      remaining    <= length[1];
    end else if (send_word) begin
      segment_open <= 1'b1;
      remaining    <= remaining - 8'd1;
    end else if (send_abort) begin
      segment_open <= 1'b0;
    end
  end

  // Give back the charge of the words a cut segment did not send, down to 32. With the charge at
  // max(length, 32) this is min(remaining, length - 32), or nothing for a segment under 32 words.
  assign length_over = length[0] - 8'd32;
  assign give_amount = (length[0] < 8'd32) ? 8'd0 : (remaining < length_over) ? remaining : length_over;

  // Drive the writer beat
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      wr_valid <= '0;
      wr_abort <= 1'b0;
      wr_last  <= 1'b0;
      wr_lane  <= '0;
      wr_line  <= '0;
      wr_data  <= '0;
    end else begin
      wr_valid <= (send_word || send_abort) ? plane_select : 4'd0;
      wr_abort <= send_abort;
      wr_last  <= send_word & segment_end;
      if (send_word || send_abort) begin
        wr_lane <= segment[1:0];
        wr_line <= line_index;
      end
      if (send_word) begin
        wr_data <= head_data;
      end
    end
  end

  map_credits u_credits (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .bank_take    (send_word & ~segment_open),
    .bank_give    (send_abort),
    .bank_index   (segment),
    .bank_amount  (send_abort ? give_amount : charge),
    .buffer_take  ((send_word || send_abort) ? plane_select : 4'd0),
    .cr_free      (cr_free),
    .cr_buf       (cr_buf),
    .bank_count   (bank_count),
    .buffer_count (buffer_count)
  );

  // Keep every credit count in range. A count taken below zero wraps above its limit, so the upper
  // bound also catches an underflow.
  for (genvar lane = 0; lane < 16; lane++) begin : g_bank_range
    assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) bank_count[lane] <= 9'd256);
  end

  for (genvar index = 0; index < 4; index++) begin : g_buffer_range
    assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) buffer_count[index] <= 4'd8);
  end

endmodule

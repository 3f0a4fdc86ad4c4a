// Line-header parser

module map_parser #(
  parameter int LANES = 2
) (
  input  logic               core_clk,
  input  logic               core_rst_sync_n,
  input  logic               stream_ready,
  input  logic               head_valid,
  input  logic [63:0]        head_data,
  input  logic               head_last,
  input  logic               head_user,
  input  logic               line_wide,
  output logic               pop,
  output logic [3:0]         wr_valid,
  output logic               wr_abort,
  output logic               wr_last,
  output logic [1:0]         wr_lane,
  output logic [11:0]        wr_line,
  output logic               wr_wide,
  output logic [63:0]        wr_data,
  input  logic [4*LANES-1:0] cr_free,
  input  logic [3:0]         cr_buf
);

  // Record and credit sizes
  // The four 256-word banks of a partition are shared out among its lanes.
  localparam int SEGMENTS     = 4 * LANES;
  localparam int SEGMENT_BITS = $clog2(SEGMENTS);
  localparam int LANE_BITS    = $clog2(LANES);
  localparam int BANK_CREDITS = 1024 / LANES;
  localparam int MIN_CHARGE   = BANK_CREDITS / 8;
  localparam int NARROW_CODES = 2560 / LANES;
  localparam int WIDE_CODES   = 3840 / LANES;
  localparam int LENGTH_BITS  = $clog2((12 * WIDE_CODES + 63) / 64 + 1);
  localparam int COUNT_BITS   = $clog2(BANK_CREDITS + 1);

  localparam logic [15:0] NARROW_SHORTEST = 16'((NARROW_CODES + 63) / 64);
  localparam logic [15:0] NARROW_LONGEST  = 16'((12 * NARROW_CODES + 63) / 64);
  localparam logic [15:0] WIDE_SHORTEST   = 16'((WIDE_CODES + 63) / 64);
  localparam logic [15:0] WIDE_LONGEST    = 16'((12 * WIDE_CODES + 63) / 64);
  localparam logic [11:0] NARROW_WIDTH    = 12'd2560;
  localparam logic [11:0] WIDE_WIDTH      = 12'd3840;

  localparam logic [LENGTH_BITS-1:0] LEAST_CHARGE = LENGTH_BITS'(MIN_CHARGE);

  typedef enum logic [1:0] {
    HUNT,
    LENGTHS,
    SEGMENT,
    ABORT
  } parser_state_t;

  parser_state_t state;
  parser_state_t state_next;

  logic [11:0]                        line_index;
  logic                               record_wide;
  logic                               header_good;
  logic [LENGTH_BITS-1:0]             length [SEGMENTS];
  logic [LANE_BITS-1:0]               length_word;
  logic                               last_length_word;
  logic                               lengths_bad;
  logic [15:0]                        shortest;
  logic [15:0]                        longest;
  logic [3:0]                         word_bad;
  logic [SEGMENT_BITS-1:0]            segment;
  logic                               segment_open;
  logic [LENGTH_BITS-1:0]             remaining;
  logic [1:0]                         plane;
  logic [LANE_BITS-1:0]               lane;
  logic [LENGTH_BITS-1:0]             charge;
  logic [LENGTH_BITS-1:0]             charge_following;
  logic [SEGMENT_BITS-1:0]            segment_following;
  logic                               ready_now;
  logic                               ready_following;
  logic [LENGTH_BITS-1:0]             length_over;
  logic [LENGTH_BITS-1:0]             give_amount;
  logic                               segment_end;
  logic                               word_ready;
  logic                               bank_ready;
  logic                               buffer_ready;
  logic                               start_record;
  logic                               send_word;
  logic                               send_abort;
  logic [3:0]                         plane_select;
  logic [SEGMENTS-1:0][COUNT_BITS-1:0] bank_count;
  logic [3:0][3:0]                    buffer_count;

  // Segment s goes to plane s / LANES, lane s mod LANES
  assign plane = segment[SEGMENT_BITS-1:LANE_BITS];
  assign lane = segment[LANE_BITS-1:0];
  assign plane_select = 4'b0001 << plane;
  assign segment_end = remaining == LENGTH_BITS'(1);
  assign word_ready = head_valid & stream_ready;

  // Charge a segment at least B / 8 words
  assign charge = (length[0] < LEAST_CHARGE) ? LEAST_CHARGE : length[0];
  assign charge_following = (length[1] < LEAST_CHARGE) ? LEAST_CHARGE : length[1];
  assign segment_following = segment + SEGMENT_BITS'(1);

  // Check the bank credits a cycle ahead, for the segment in hand or the one that follows it. A
  // count only falls when its own segment starts, so the registered answer is never too high.
  assign ready_now = bank_count[segment] >= COUNT_BITS'(charge);
  assign ready_following = bank_count[segment_following] >= COUNT_BITS'(charge_following);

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

  // Check word 0 against LINE_WIDTH and LANES as they stand
  assign header_good = (head_data[27:16] == (line_wide ? WIDE_WIDTH : NARROW_WIDTH))
                     & (head_data[35:32] == 4'(LANES));

  // Check the lengths in a length word against the record's width
  assign shortest = record_wide ? WIDE_SHORTEST : NARROW_SHORTEST;
  assign longest  = record_wide ? WIDE_LONGEST : NARROW_LONGEST;
  assign last_length_word = length_word == LANE_BITS'(LANES - 1);

  for (genvar index = 0; index < 4; index++) begin : g_length_check
    assign word_bad[index] = (head_data[16*index +: 16] < shortest) | (head_data[16*index +: 16] > longest);
  end

  // Decide the beat and the word taken in this cycle
  always_comb begin
    pop = 1'b0;
    send_word = 1'b0;
    send_abort = 1'b0;
    case (state)
      HUNT, LENGTHS: begin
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
      state_next = (head_last || !header_good) ? HUNT : LENGTHS;
    end else begin
      case (state)
        LENGTHS: begin
          if (pop && head_last) begin
            state_next = HUNT;
          end else if (pop && last_length_word) begin
            state_next = (lengths_bad || (word_bad != 4'd0)) ? HUNT : SEGMENT;
          end
        end
        SEGMENT: begin
          if (word_ready && head_user) begin
            state_next = ABORT;
          end else if (send_word && segment_end) begin
            state_next = (head_last || segment == SEGMENT_BITS'(SEGMENTS - 1)) ? HUNT : SEGMENT;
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
      record_wide <= 1'b0;
      length_word <= '0;
      lengths_bad <= 1'b0;
    end else if (start_record) begin
      line_index  <= head_data[11:0];
      record_wide <= line_wide;
      length_word <= '0;
      lengths_bad <= 1'b0;
    end else if (state == LENGTHS && pop) begin
      length_word <= length_word + LANE_BITS'(1);
      lengths_bad <= lengths_bad | (word_bad != 4'd0);
    end
  end

  // Load the lengths and shift them down as each segment ends
  // A length that passes the range check fits LENGTH_BITS, and a record with
  // any other is dropped, so the upper bits are not kept.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      for (int index = 0; index < SEGMENTS; index++) begin
        length[index] <= '0;
      end
    end else if (state == LENGTHS && pop && !head_user) begin
      for (int index = 0; index < SEGMENTS; index++) begin
        if (index / 4 == int'(length_word)) begin
          length[index] <= head_data[16*(index % 4) +: LENGTH_BITS];
        end
      end
    end else if (send_word && segment_end) begin
      for (int index = 0; index < SEGMENTS - 1; index++) begin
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
    end else if (state == LENGTHS) begin
      remaining <= length[0];
    end else if (send_word && segment_end) begin
      segment      <= segment_following;
      segment_open <= 1'b0;
      remaining    <= length[1];
    end else if (send_word) begin
      segment_open <= 1'b1;
      remaining    <= remaining - LENGTH_BITS'(1);
    end else if (send_abort) begin
      segment_open <= 1'b0;
    end
  end

  // Give back the charge of the words a cut segment did not send, down to B / 8. With the charge
  // at max(length, B / 8) this is min(remaining, length - B / 8), or nothing for a shorter segment.
  assign length_over = length[0] - LEAST_CHARGE;
  assign give_amount = (length[0] < LEAST_CHARGE) ? '0 : (remaining < length_over) ? remaining : length_over;

  // Drive the writer beat
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      wr_valid <= '0;
      wr_abort <= 1'b0;
      wr_last  <= 1'b0;
      wr_lane  <= '0;
      wr_line  <= '0;
      wr_wide  <= 1'b0;
      wr_data  <= '0;
    end else begin
      wr_valid <= (send_word || send_abort) ? plane_select : 4'd0;
      wr_abort <= send_abort;
      wr_last  <= send_word & segment_end;
      if (send_word || send_abort) begin
        wr_lane <= 2'(lane);
        wr_line <= line_index;
        wr_wide <= record_wide;
      end
      if (send_word) begin
        wr_data <= head_data;
      end
    end
  end

  map_credits #(
    .SEGMENTS     (SEGMENTS),
    .BANK_CREDITS (BANK_CREDITS),
    .LENGTH_BITS  (LENGTH_BITS)
  ) u_credits (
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
  for (genvar index = 0; index < SEGMENTS; index++) begin : g_bank_range
    assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
      bank_count[index] <= COUNT_BITS'(BANK_CREDITS));
  end

  for (genvar index = 0; index < 4; index++) begin : g_buffer_range
    assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) buffer_count[index] <= 4'd8);
  end

endmodule

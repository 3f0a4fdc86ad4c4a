// Lane segment list

module plane_lane_list #(
  parameter  int LANES     = 2,
  localparam int ADDR_BITS = (LANES == 2) ? 9 : 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 wr_valid,
  input  logic                 wr_abort,
  input  logic                 wr_last,
  input  logic [11:0]          wr_line,
  input  logic                 wr_wide,
  input  logic                 port_free,
  output logic                 wr_ready,
  output logic                 bank_write,
  output logic [ADDR_BITS-1:0] bank_write_addr,
  input  logic                 frame_start,
  input  logic                 line_judged,
  input  logic                 line_corrected,
  input  logic [3:0]           line_seg,
  input  logic [11:0]          line_index,
  input  logic                 line_done,
  output logic                 aligned_frame,
  output logic                 restart,
  output logic [3:0]           restart_seg,
  input  logic [2:0]           fifo_entry,
  output logic [11:0]          fifo_line,
  output logic                 fifo_wide,
  input  logic [2:0]           cur_entry,
  output logic [ADDR_BITS-1:0] cur_written,
  output logic                 cur_closed,
  input  logic [3:0]           next_seg,
  output logic                 next_present,
  output logic [ADDR_BITS-1:0] next_start,
  output logic [ADDR_BITS-1:0] next_written,
  output logic                 next_wide,
  output logic                 next_closed,
  output logic                 cr_free
);

  localparam int MIN_CHARGE = (1 << ADDR_BITS) / 8;

  typedef enum logic [1:0] {
    MODE_NORMAL,
    MODE_SEEK,
    MODE_HOLD
  } mode_t;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_BEFORE,
    WALK_LESS,
    WALK_THROUGH
  } walk_t;

  // Entries, addressed by the low three bits of a four-bit pointer
  logic [11:0]          entry_line    [8];
  logic [ADDR_BITS-1:0] entry_start   [8];
  logic [ADDR_BITS-1:0] entry_written [8];
  logic [7:0]           entry_wide;
  logic [7:0]           entry_closed;
  logic [7:0]           entry_valid;
  logic [3:0]           head;
  logic [3:0]           tail;
  logic [2:0]           open_entry;
  logic [ADDR_BITS-1:0] write_ptr;

  logic                 seg_open;
  logic                 drop_open;
  logic [ADDR_BITS-1:0] drop_count;
  mode_t                mode;
  walk_t                walk;
  logic [11:0]          walk_line;
  logic                 walk_seek;
  logic [3:0]           walk_seg;
  logic [ADDR_BITS:0]   credits;
  logic [ADDR_BITS-1:0] retired_credits;
  logic [ADDR_BITS-1:0] dropped_credits;

  logic                 is_word;
  logic                 first_word;
  logic                 drop_word;
  logic                 take;
  logic                 allocate;
  logic                 extend;
  logic                 cut;
  logic                 drop_close;
  logic [ADDR_BITS-1:0] drop_total;
  logic [ADDR_BITS-1:0] drop_credit;
  logic                 zero_taken;
  logic                 has_zero;
  logic [2:0]           head_entry;
  logic                 head_present;
  logic [11:0]          walk_head_line;
  logic                 head_older;
  logic                 retire;
  logic                 conclude;
  logic [ADDR_BITS-1:0] retire_credit;

  assign open_entry = tail[2:0] - 3'd1;

  // Classify the writer beat
  assign is_word    = wr_valid & ~wr_abort;
  assign first_word = is_word & ~seg_open & ~drop_open;
  assign drop_word  = is_word & (drop_open | (first_word & (mode == MODE_SEEK) & (wr_line != '0)));
  assign wr_ready   = wr_valid & (wr_abort | drop_word | port_free);
  assign take       = wr_ready;
  assign bank_write = take & is_word & ~drop_word;
  assign allocate   = bank_write & first_word;
  assign extend     = bank_write & seg_open;
  assign cut        = take & wr_abort & seg_open;
  assign zero_taken = allocate & (wr_line == '0);

  assign bank_write_addr = write_ptr;

  // Close a dropped segment, or an abort that finds none open, for max(words, MIN_CHARGE)
  assign drop_close  = take & ((wr_abort & ~seg_open) | (drop_word & wr_last));
  assign drop_total  = (drop_open ? drop_count : '0) + ADDR_BITS'(is_word);
  assign drop_credit = (drop_total < ADDR_BITS'(MIN_CHARGE)) ? ADDR_BITS'(MIN_CHARGE) : drop_total;

  // Look for a line-0 segment in the list. One whose first word is taken in
  // the cycle of a frame start counts as listed before that frame start.
  always_comb begin
    has_zero = zero_taken;
    for (int i = 0; i < 8; i++) begin
      has_zero = has_zero | (entry_valid[i] & (entry_line[i] == '0));
    end
  end

  // Step the retire walk at the head. A segment still being written is retired
  // only when it closes, so the walk waits on it.
  assign head_entry     = head[2:0];
  assign head_present   = head != tail;
  assign walk_head_line = entry_line[head_entry];
  assign head_older     = (walk_line == '0) ? (walk_head_line != '0) : (walk_head_line < walk_line);

  always_comb begin
    retire   = 1'b0;
    conclude = 1'b0;
    case (walk)
      WALK_BEFORE: retire = head != walk_seg;
      WALK_THROUGH: retire = (head != walk_seg + 4'd1) & entry_closed[head_entry];
      WALK_LESS: begin
        if (!head_present) begin
          conclude = 1'b1;
        end else if (head_older) begin
          retire = entry_closed[head_entry];
        end else begin
          conclude = 1'b1;
        end
      end
      default: ;
    endcase
  end

  assign retire_credit = (entry_written[head_entry] < ADDR_BITS'(MIN_CHARGE)) ? ADDR_BITS'(MIN_CHARGE) : entry_written[head_entry];

  // Restart after the line's own segment, except when seeking line 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart     <= 1'b0;
      restart_seg <= '0;
    end else begin
      restart     <= conclude;
      restart_seg <= (head_present & ~head_older & (walk_head_line == walk_line) & ~walk_seek) ? head + 4'd1 : head;
    end
  end

  // Record and retire entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry_line[i]    <= '0;
        entry_start[i]   <= '0;
        entry_written[i] <= '0;
      end
      entry_wide   <= '0;
      entry_closed <= '0;
      entry_valid  <= '0;
      head         <= '0;
      tail         <= '0;
      write_ptr    <= '0;
      seg_open     <= 1'b0;
    end else begin
      if (allocate) begin
        entry_line[tail[2:0]]    <= wr_line;
        entry_start[tail[2:0]]   <= write_ptr;
        entry_written[tail[2:0]] <= ADDR_BITS'(1);
        entry_wide[tail[2:0]]    <= wr_wide;
        entry_closed[tail[2:0]]  <= wr_last;
        entry_valid[tail[2:0]]   <= 1'b1;
        tail                     <= tail + 4'd1;
        seg_open                 <= ~wr_last;
      end

      if (extend) begin
        entry_written[open_entry] <= entry_written[open_entry] + ADDR_BITS'(1);
        entry_closed[open_entry]  <= wr_last;
        seg_open                  <= ~wr_last;
      end

      if (cut) begin
        entry_closed[open_entry] <= 1'b1;
        seg_open                 <= 1'b0;
      end

      if (bank_write) begin
        write_ptr <= write_ptr + ADDR_BITS'(1);
      end

      if (retire) begin
        entry_valid[head_entry] <= 1'b0;
        head                    <= head + 4'd1;
      end
    end
  end

  // Count the words of a dropped segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_open  <= 1'b0;
      drop_count <= '0;
    end else if (take & drop_word) begin
      drop_open  <= ~wr_last;
      drop_count <= drop_total;
    end else if (drop_close) begin
      drop_open  <= 1'b0;
    end
  end

  // Follow frame alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_SEEK;
    end else if (frame_start) begin
      mode <= has_zero ? MODE_NORMAL : MODE_SEEK;
    end else if ((mode == MODE_SEEK) & zero_taken) begin
      mode <= MODE_HOLD;
    end
  end

  assign aligned_frame = mode == MODE_NORMAL;

  // Start a walk at each judged line start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk      <= WALK_IDLE;
      walk_line <= '0;
      walk_seek <= 1'b0;
      walk_seg  <= '0;
    end else if (line_judged) begin
      walk      <= line_corrected ? WALK_BEFORE : WALK_LESS;
      walk_line <= line_index;
      walk_seek <= frame_start & ~has_zero;
      walk_seg  <= line_seg;
    end else if (line_done) begin
      walk      <= WALK_THROUGH;
      walk_seg  <= line_seg;
    end else if (conclude | ((walk == WALK_BEFORE) & ~retire) | ((walk == WALK_THROUGH) & (head == walk_seg + 4'd1))) begin
      walk      <= WALK_IDLE;
    end
  end

  // Return credits one a cycle, the freed ones joining a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired_credits <= '0;
      dropped_credits <= '0;
      credits         <= '0;
      cr_free         <= 1'b0;
    end else begin
      retired_credits <= retire ? retire_credit : '0;
      dropped_credits <= drop_close ? drop_credit : '0;
      credits         <= credits - (ADDR_BITS + 1)'(credits != '0) + {1'b0, retired_credits} + {1'b0, dropped_credits};
      cr_free         <= credits != '0;
    end
  end

  // Look up entries for the decoder and the line start
  assign fifo_line    = entry_line[fifo_entry];
  assign fifo_wide    = entry_wide[fifo_entry];
  assign cur_written  = entry_written[cur_entry];
  assign cur_closed   = entry_closed[cur_entry];
  assign next_present = next_seg != tail;
  assign next_start   = entry_start[next_seg[2:0]];
  assign next_written = entry_written[next_seg[2:0]];
  assign next_wide    = entry_wide[next_seg[2:0]];
  assign next_closed  = entry_closed[next_seg[2:0]];

  // Check the bank credits, which allow no more than 8 segments in the buffer
  /* verilator lint_off SYNCASYNCNET */
  list_check : assert property (@(posedge clk) disable iff (!rst_n) !(allocate && (tail - head) == 4'd8))
    else $error("segment allocated into a full list");
  /* verilator lint_on SYNCASYNCNET */

endmodule

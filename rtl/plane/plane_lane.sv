// Partition decoder lane

module plane_lane #(
  parameter  int LANES = 2,
  // Every lane is alike; the parameter only tells the instances apart
  /* verilator lint_off UNUSEDPARAM */
  parameter  int LANE  = 0,
  /* verilator lint_on UNUSEDPARAM */
  localparam int BANKS = 4 / LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [155:0]        code_limit,
  input  logic [47:0]         code_offset,
  input  logic [63:0]         code_sym,
  input  logic                wr_valid,
  input  logic                wr_abort,
  input  logic                wr_last,
  input  logic [11:0]         wr_line,
  input  logic                wr_wide,
  output logic                wr_ready,
  output logic [BANKS-1:0]    bank_enable,
  output logic                bank_write,
  output logic [7:0]          bank_addr,
  input  logic [64*BANKS-1:0] bank_rdata,
  input  logic                px_first,
  input  logic                px_second,
  input  logic                px_sol,
  input  logic                px_sof,
  input  logic [11:0]         px_line,
  input  logic                px_wide,
  output logic [3:0]          sym,
  output logic                sym_use,
  output logic                underflow,
  output logic                cr_free
);

  localparam int ADDR_BITS    = (LANES == 2) ? 9 : 8;
  localparam int NARROW_BEATS = 2560 / 4;
  localparam int WIDE_BEATS   = 3840 / 4;

  // Buffer port
  logic                 read_request;
  logic [ADDR_BITS-1:0] read_addr;
  logic [ADDR_BITS-1:0] bank_write_addr;
  logic                 buffer_enable;
  logic [ADDR_BITS-1:0] buffer_addr;
  logic [63:0]          read_data_q [BANKS];
  logic [63:0]          read_data;

  // Symbol FIFO
  logic [3:0]  fifo_sym   [8];
  logic [7:0]  fifo_first;
  logic [3:0]  fifo_seg   [8];
  logic [2:0]  fifo_write_ptr;
  logic [2:0]  fifo_read_ptr;
  logic [3:0]  fifo_count;
  logic [8:0]  fifo_head;
  logic [8:0]  push_entry;
  logic [8:0]  after_pop;
  logic [8:0]  without_pop;
  logic        fifo_empty;
  logic        push;
  logic [3:0]  push_sym;
  logic        push_first;
  logic [3:0]  push_seg;
  logic        pop;
  logic        flush;

  // List and decoder links
  logic                 aligned_frame;
  logic                 walk_restart;
  logic [3:0]           walk_restart_seg;
  logic [3:0]           head_seg;
  logic [11:0]          head_line;
  logic                 head_wide;
  logic [2:0]           cur_entry;
  logic [ADDR_BITS-1:0] cur_written;
  logic                 cur_closed;
  logic [3:0]           next_seg;
  logic                 next_present;
  logic [ADDR_BITS-1:0] next_start;
  logic [ADDR_BITS-1:0] next_written;
  logic                 next_wide;
  logic                 next_closed;
  logic                 restart;
  logic [3:0]           restart_seg;

  // Line state
  logic        armed;
  logic        line_on;
  logic [9:0]  line_beats;
  logic [3:0]  line_seg;
  logic        miss_q;
  logic        reject_q;

  logic        line_start;
  logic        frame_start;
  logic        overrun;
  logic        judged;
  logic        head_fits;
  logic        corrected;
  logic        beats_full;
  logic        first_midline;
  logic        first_miss;
  logic        first_take;
  logic        second_miss;
  logic        second_take;
  logic        miss;
  logic        line_done;

  plane_lane_list #(
    .LANES (LANES)
  ) u_list (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_valid        (wr_valid),
    .wr_abort        (wr_abort),
    .wr_last         (wr_last),
    .wr_line         (wr_line),
    .wr_wide         (wr_wide),
    .port_free       (~read_request),
    .wr_ready        (wr_ready),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .frame_start     (frame_start),
    .line_judged     (judged),
    .line_corrected  (corrected),
    .line_seg        (head_seg),
    .line_index      (px_line),
    .line_done       (line_done),
    .aligned_frame   (aligned_frame),
    .restart         (walk_restart),
    .restart_seg     (walk_restart_seg),
    .fifo_entry      (head_seg[2:0]),
    .fifo_line       (head_line),
    .fifo_wide       (head_wide),
    .cur_entry       (cur_entry),
    .cur_written     (cur_written),
    .cur_closed      (cur_closed),
    .next_seg        (next_seg),
    .next_present    (next_present),
    .next_start      (next_start),
    .next_written    (next_written),
    .next_wide       (next_wide),
    .next_closed     (next_closed),
    .cr_free         (cr_free)
  );

  // Restart after the line's own segment on a mid-line miss, else where the walk ends
  assign restart     = miss_q | walk_restart;
  assign restart_seg = miss_q ? line_seg + 4'd1 : walk_restart_seg;

  plane_lane_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .code_limit   (code_limit),
    .code_offset  (code_offset),
    .code_sym     (code_sym),
    .restart      (restart),
    .restart_seg  (restart_seg),
    .halt         (reject_q),
    .cur_entry    (cur_entry),
    .cur_written  (cur_written),
    .cur_closed   (cur_closed),
    .next_seg     (next_seg),
    .next_present (next_present),
    .next_start   (next_start),
    .next_written (next_written),
    .next_wide    (next_wide),
    .next_closed  (next_closed),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .fifo_count   (fifo_count),
    .push         (push),
    .push_sym     (push_sym),
    .push_first   (push_first),
    .push_seg     (push_seg)
  );

  // Give the port to a read whenever the prefetch asks, else to the writer.
  // The prefetch asks only for a word that the buffer holds and only while its
  // ring or lead words have room, so its watermark is its full size and the
  // writer is never locked out.
  assign buffer_enable = read_request | bank_write;
  assign buffer_addr   = bank_write ? bank_write_addr : read_addr;
  assign bank_addr     = buffer_addr[7:0];

  // Capture read data at the macro pins with nothing in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        read_data_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_data_q[b] <= bank_rdata[64*b +: 64];
      end
    end
  end

  if (BANKS == 2) begin : gen_pair
    logic read_high_1;
    logic read_high_2;

    // Enable the bank that holds the address, the low 256 words in the first
    assign bank_enable = {buffer_enable & buffer_addr[8], buffer_enable & ~buffer_addr[8]};

    // Select the captured word of the bank that was read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_high_1 <= 1'b0;
        read_high_2 <= 1'b0;
      end else begin
        read_high_1 <= read_addr[8];
        read_high_2 <= read_high_1;
      end
    end

    assign read_data = read_high_2 ? read_data_q[1] : read_data_q[0];
  end else begin : gen_single
    assign bank_enable = buffer_enable;
    assign read_data   = read_data_q[0];
  end

  // Judge line starts on the FIFO head alone. The FIFO is flushed a cycle
  // after a miss or a rejected line, so a pending flush counts as empty. A
  // line that starts on an overrun beat is rejected.
  assign line_start  = px_first & px_sol;
  assign frame_start = line_start & px_sof;
  assign overrun     = px_first & px_second;
  assign judged      = line_start & (px_sof | aligned_frame);
  assign head_seg    = fifo_head[3:0];
  assign head_fits   = (fifo_count != '0) & ~flush & fifo_head[4] & (head_line == px_line) & (head_wide == px_wide);
  assign corrected   = judged & head_fits & ~overrun;

  // Count the line's beats against the frame's width
  assign beats_full = line_beats == (px_wide ? 10'(WIDE_BEATS) : 10'(NARROW_BEATS));
  assign fifo_empty = fifo_count == '0;

  // Take the symbol of the beat's first pixel, or miss on an empty FIFO, past
  // the line's last beat or at an overrun
  assign first_midline = px_first & ~px_sol & line_on;
  assign first_miss    = first_midline & (fifo_empty | beats_full | px_second);
  assign first_take    = first_midline & ~first_miss;

  // Take the symbol of the beat's second pixel in the cycle after the beat.
  // An overrun beat still leaves the beat before it its second symbol.
  assign second_miss = px_second & line_on & fifo_empty;
  assign second_take = px_second & line_on & ~fifo_empty;

  assign miss = first_miss | second_miss;
  assign pop  = corrected | first_take | second_take;

  // Retire the line's own segment as soon as its last code is used, so that
  // long segments free the buffer during blanking
  if (LANES == 2) begin : gen_done_second
    assign line_done = second_take & beats_full;
  end else begin : gen_done_first
    assign line_done = first_take & (line_beats == (px_wide ? 10'(WIDE_BEATS - 1) : 10'(NARROW_BEATS - 1)));
  end

  // Drop buffered codes a cycle after a miss or a rejected line
  assign flush = miss_q | reject_q;

  // Track the line in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      line_on    <= 1'b0;
      line_beats <= '0;
      line_seg   <= '0;
      miss_q     <= 1'b0;
      reject_q   <= 1'b0;
      sym        <= '0;
      sym_use    <= 1'b0;
      underflow  <= 1'b0;
    end else begin
      armed    <= armed | frame_start;
      miss_q   <= miss;
      reject_q <= judged & ~corrected;
      sym      <= fifo_head[8:5];
      sym_use  <= pop;

      // Count one underflow a line, none before the first frame start, and one at every overrun beat
      underflow <= (judged & ~corrected) | (line_start & ~judged & armed) | miss | (overrun & armed);

      if (corrected) begin
        line_on    <= 1'b1;
        line_beats <= 10'd1;
        line_seg   <= head_seg;
      end else if (line_start | miss) begin
        line_on    <= 1'b0;
      end else if (first_take) begin
        line_beats <= line_beats + 10'd1;
      end
    end
  end

  // Keep a copy of the FIFO head in a register, ready for both outcomes of
  // the pop, so that the line start does not wait on the read pointer
  assign push_entry  = {push_sym, push_first, push_seg};
  assign after_pop   = (fifo_count == 4'd1) ? push_entry :
                       {fifo_sym[fifo_read_ptr + 3'd1], fifo_first[fifo_read_ptr + 3'd1], fifo_seg[fifo_read_ptr + 3'd1]};
  assign without_pop = (fifo_count == 4'd0) ? push_entry : fifo_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= '0;
    end else begin
      fifo_head <= pop ? after_pop : without_pop;
    end
  end

  // Keep the symbol FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        fifo_sym[i] <= '0;
        fifo_seg[i] <= '0;
      end
      fifo_first     <= '0;
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_count     <= '0;
    end else if (flush) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_count     <= '0;
    end else begin
      if (push) begin
        fifo_sym[fifo_write_ptr]   <= push_sym;
        fifo_first[fifo_write_ptr] <= push_first;
        fifo_seg[fifo_write_ptr]   <= push_seg;
        fifo_write_ptr             <= fifo_write_ptr + 3'd1;
      end

      if (pop) begin
        fifo_read_ptr <= fifo_read_ptr + 3'd1;
      end

      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
    end
  end

endmodule

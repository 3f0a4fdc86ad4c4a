// Partition decoder lane

module plane_lane #(
  // Every lane is alike; the parameter only tells the instances apart
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [155:0] code_limit,
  input  logic [47:0]  code_offset,
  input  logic [63:0]  code_sym,
  input  logic         wr_valid,
  input  logic         wr_abort,
  input  logic         wr_last,
  input  logic [11:0]  wr_line,
  input  logic [63:0]  wr_data,
  output logic         wr_ready,
  input  logic         px_valid,
  input  logic         px_sol,
  input  logic         px_sof,
  input  logic [11:0]  px_line,
  output logic [3:0]   sym,
  output logic         sym_use,
  output logic         underflow,
  output logic         cr_free
);

  localparam int LINE_BEATS = 960;

  // Bank port
  logic        read_request;
  logic [7:0]  read_addr;
  logic        bank_write;
  logic [7:0]  bank_write_addr;
  logic        bank_enable;
  logic [7:0]  bank_addr;
  logic [63:0] bank_rdata;
  logic [63:0] read_data_q;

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
  logic        push;
  logic [3:0]  push_sym;
  logic        push_first;
  logic [3:0]  push_seg;
  logic        pop;
  logic        flush;

  // List and decoder links
  logic        aligned_frame;
  logic        walk_restart;
  logic [3:0]  walk_restart_seg;
  logic [3:0]  head_seg;
  logic [11:0] head_line;
  logic [2:0]  cur_entry;
  logic [7:0]  cur_written;
  logic        cur_closed;
  logic [3:0]  next_seg;
  logic        next_present;
  logic [7:0]  next_start;
  logic [7:0]  next_written;
  logic        next_closed;
  logic        restart;
  logic [3:0]  restart_seg;

  // Line state
  logic        armed;
  logic        line_on;
  logic [9:0]  line_beats;
  logic [3:0]  line_seg;
  logic        miss_q;
  logic        reject_q;

  logic        line_start;
  logic        frame_start;
  logic        judged;
  logic        head_fits;
  logic        corrected;
  logic        midline;
  logic        miss;
  logic        line_done;

  plane_lane_list u_list (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_valid        (wr_valid),
    .wr_abort        (wr_abort),
    .wr_last         (wr_last),
    .wr_line         (wr_line),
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
    .cur_entry       (cur_entry),
    .cur_written     (cur_written),
    .cur_closed      (cur_closed),
    .next_seg        (next_seg),
    .next_present    (next_present),
    .next_start      (next_start),
    .next_written    (next_written),
    .next_closed     (next_closed),
    .cr_free         (cr_free)
  );

  // Restart after the line's own segment on a mid-line miss, else where the walk ends
  assign restart     = miss_q | walk_restart;
  assign restart_seg = miss_q ? line_seg + 4'd1 : walk_restart_seg;

  plane_lane_fetch u_fetch (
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
    .next_closed  (next_closed),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_data    (read_data_q),
    .fifo_count   (fifo_count),
    .push         (push),
    .push_sym     (push_sym),
    .push_first   (push_first),
    .push_seg     (push_seg)
  );

  // Give the port to a read whenever the prefetch asks, else to the writer.
  // The prefetch asks only for a word that the bank holds and only while its
  // ring or lead words have room, so its watermark is its full size and the
  // writer is never locked out.
  assign bank_enable = read_request | bank_write;
  assign bank_addr   = bank_write ? bank_write_addr : read_addr;

  sram_sp_256x64 u_bank (
    .clk   (clk),
    .enable(bank_enable),
    .write (bank_write),
    .addr  (bank_addr),
    .wdata (wr_data),
    .rdata (bank_rdata)
  );

  // Capture read data at the macro pins with nothing in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= bank_rdata;
    end
  end

  // Judge line starts on the FIFO head alone. The FIFO is flushed a cycle
  // after a miss or a rejected line, so a pending flush counts as empty.
  assign line_start  = px_valid & px_sol;
  assign frame_start = line_start & px_sof;
  assign judged      = line_start & (px_sof | aligned_frame);
  assign head_seg    = fifo_head[3:0];
  assign head_fits   = (fifo_count != '0) & ~flush & fifo_head[4] & (head_line == px_line);
  assign corrected   = judged & head_fits;

  // Miss in mid-line on an empty FIFO or past the line's last beat
  assign midline = px_valid & ~px_sol & line_on;
  assign miss    = midline & ((fifo_count == '0) | (line_beats == 10'(LINE_BEATS)));
  assign pop     = corrected | (midline & ~miss);

  // Retire the line's own segment as soon as its last code is used, so that
  // long segments free the bank during blanking
  assign line_done = midline & ~miss & (line_beats == 10'(LINE_BEATS - 1));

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

      // Count one underflow a line, none before the first frame start
      underflow <= (judged & ~corrected) | (line_start & ~judged & armed) | miss;

      if (corrected) begin
        line_on    <= 1'b1;
        line_beats <= 10'd1;
        line_seg   <= head_seg;
      end else if (line_start | miss) begin
        line_on    <= 1'b0;
      end else if (pop) begin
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

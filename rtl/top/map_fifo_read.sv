// Map FIFO read side

module map_fifo_read (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        core_rst_sync_n,
  input  logic [8:0]  write_pointer_gray,
  output logic [8:0]  read_pointer_gray,
  output logic        read_enable,
  output logic [7:0]  read_addr,
  input  logic [63:0] read_data,
  input  logic [1:0]  read_flags,
  output logic        stream_ready,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic        head_user,
  input  logic        pop
);

  localparam int DEPTH = 3;

  logic [8:0]  write_gray_sync;
  logic [8:0]  read_pointer;
  logic [8:0]  read_next;
  logic        empty;
  logic        in_macro;
  logic        in_capture;
  logic [1:0]  flags_macro;
  logic [1:0]  flags_capture;
  logic [63:0] capture_data;
  logic [1:0]  queue_count;
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [65:0] queue [DEPTH];
  logic        room;

  // Synchronize the write pointer
  for (genvar index = 0; index < 9; index++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (core_clk),
      .rst_n (rst_n),
      .d     (write_pointer_gray[index]),
      .q     (write_gray_sync[index])
    );
  end

  // Tell the parser when the FIFO is out of reset
  sync_bit u_stream_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (rst_n),
    .q     (stream_ready)
  );

  // Read only while the queue has room for every word in flight. A word
  // reaches the queue two cycles after its read, so three entries keep one
  // word a cycle moving.
  assign empty       = read_pointer_gray == write_gray_sync;
  assign room        = ({1'b0, queue_count} + {2'd0, in_macro} + {2'd0, in_capture} + 3'd1 - {2'd0, pop}) <= 3'(DEPTH);
  assign read_enable = stream_ready & ~empty & room;
  assign read_addr   = read_pointer[7:0];
  assign read_next   = read_pointer + {8'd0, read_enable};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      in_macro          <= 1'b0;
      in_capture        <= 1'b0;
      flags_macro       <= '0;
      flags_capture     <= '0;
    end else begin
      read_pointer      <= read_next;
      read_pointer_gray <= read_next ^ (read_next >> 1);
      in_macro          <= read_enable;
      in_capture        <= in_macro;
      flags_macro       <= read_flags;
      flags_capture     <= flags_macro;
    end
  end

  // Capture the memory word at the macro pins with nothing in front
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= read_data;
    end
  end

  // Queue the captured words for the parser. The read side is cleared asynchronously, so the
  // queue is emptied by the synchronized level instead, and the parser never sees a word vanish
  // part way through a cycle.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= '0;
      end
      queue_count <= '0;
      queue_read  <= '0;
      queue_write <= '0;
    end else if (!stream_ready) begin
      queue_count <= '0;
      queue_read  <= '0;
      queue_write <= '0;
    end else begin
      if (in_capture) begin
        queue[queue_write] <= {flags_capture, capture_data};
        queue_write        <= (queue_write == 2'(DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end

      if (pop) begin
        queue_read <= (queue_read == 2'(DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end

      queue_count <= queue_count + {1'b0, in_capture} - {1'b0, pop};
    end
  end

  // Offer the oldest word
  assign head_valid = stream_ready & (queue_count != 2'd0);
  assign head_data  = queue[queue_read][63:0];
  assign head_user  = queue[queue_read][64];
  assign head_last  = queue[queue_read][65];

endmodule

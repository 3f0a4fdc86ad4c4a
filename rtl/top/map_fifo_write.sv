// Map FIFO write side

module map_fifo_write (
  input  logic        map_clk,
  input  logic        rst_n,
  input  logic        core_side_rst_n,
  input  logic [63:0] map_tdata,
  input  logic        map_tvalid,
  input  logic        map_tlast,
  input  logic        map_tuser,
  output logic        map_tready,
  input  logic [8:0]  read_pointer_gray,
  output logic [8:0]  write_pointer_gray,
  output logic        write_enable,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic [1:0]  write_flags
);

  logic       core_side_ready;
  logic [8:0] read_gray_sync;
  logic [8:0] read_pointer;
  logic [8:0] accept_pointer;
  logic [8:0] accept_next;
  logic [8:0] write_pointer;
  logic [8:0] write_next;
  logic       full;
  logic       push;

  // Synchronize the core side's reset release
  sync_bit u_core_ready_sync (
    .clk   (map_clk),
    .rst_n (rst_n),
    .d     (core_side_rst_n),
    .q     (core_side_ready)
  );

  // Synchronize the read pointer
  for (genvar index = 0; index < 9; index++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (map_clk),
      .rst_n (rst_n),
      .d     (read_pointer_gray[index]),
      .q     (read_gray_sync[index])
    );
  end

  // Convert the read pointer to binary
  for (genvar index = 0; index < 9; index++) begin : g_read_binary
    assign read_pointer[index] = ^read_gray_sync[8:index];
  end

  // Accept a word while both sides run and a slot is free
  assign map_tready = core_side_ready & ~full;
  assign push = map_tvalid & map_tready;

  // Register the accepted word at the pins
  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_data   <= '0;
      write_flags  <= '0;
    end else begin
      write_enable <= push;
      write_data   <= map_tdata;
      write_flags  <= {map_tlast, map_tuser};
    end
  end

  // Count the word in the pin register as already held, so the FIFO never takes a 257th word
  assign accept_next = accept_pointer + {8'd0, push};

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_pointer <= '0;
      full           <= 1'b0;
    end else begin
      accept_pointer <= accept_next;
      full           <= (accept_next[8] != read_pointer[8]) && (accept_next[7:0] == read_pointer[7:0]);
    end
  end

  // Advance the write pointer as each word enters the memory
  assign write_next = write_pointer + {8'd0, write_enable};
  assign write_addr = write_pointer[7:0];

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_pointer      <= write_next;
      write_pointer_gray <= write_next ^ (write_next >> 1);
    end
  end

endmodule

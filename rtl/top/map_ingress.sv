// Map ingress

module map_ingress #(
  parameter int LANES = 2
) (
  input  logic         map_clk,
  input  logic         map_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_rst_sync_n,
  input  logic         test_mode,
  input  logic [63:0]  map_tdata,
  input  logic         map_tvalid,
  input  logic         map_tlast,
  input  logic         map_tuser,
  output logic         map_tready,
  input  logic         line_wide,
  output logic [3:0]   wr_valid,
  output logic         wr_abort,
  output logic         wr_last,
  output logic [1:0]   wr_lane,
  output logic [11:0]  wr_line,
  output logic         wr_wide,
  output logic [63:0]  wr_data,
  input  logic [4*LANES-1:0] cr_free,
  input  logic [3:0]   cr_buf
);

  logic        fifo_rst_n;
  logic        map_side_rst_n;
  logic        core_side_rst_n;
  logic [8:0]  write_pointer_gray;
  logic [8:0]  read_pointer_gray;
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic [1:0]  write_flags;
  logic        read_enable;
  logic [7:0]  read_addr;
  logic [63:0] read_data;
  logic [1:0]  read_flags;
  logic        stream_ready;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        pop;

  // Empty the FIFO on either reset
  assign fifo_rst_n = map_rst_n & core_rst_n;

  reset_sync u_map_side_rst (
    .clk       (map_clk),
    .rst_in_n  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_out_n (map_side_rst_n)
  );

  reset_sync u_core_side_rst (
    .clk       (core_clk),
    .rst_in_n  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_side_rst_n)
  );

  // Write side
  map_fifo_write u_fifo_write (
    .map_clk            (map_clk),
    .rst_n              (map_side_rst_n),
    .core_side_rst_n    (core_side_rst_n),
    .map_tdata          (map_tdata),
    .map_tvalid         (map_tvalid),
    .map_tlast          (map_tlast),
    .map_tuser          (map_tuser),
    .map_tready         (map_tready),
    .read_pointer_gray  (read_pointer_gray),
    .write_pointer_gray (write_pointer_gray),
    .write_enable       (write_enable),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .write_flags        (write_flags)
  );

  // Memories
  sram_2p_256x32 u_fifo_lo (
    .write_clk    (map_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[31:0]),
    .read_clk     (core_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[31:0])
  );

  sram_2p_256x32 u_fifo_hi (
    .write_clk    (map_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[63:32]),
    .read_clk     (core_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[63:32])
  );

  map_side_array u_side_array (
    .write_clk    (map_clk),
    .rst_n        (map_side_rst_n),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_flags  (write_flags),
    .read_addr    (read_addr),
    .read_flags   (read_flags)
  );

  // Read side
  map_fifo_read u_fifo_read (
    .core_clk           (core_clk),
    .rst_n              (core_side_rst_n),
    .core_rst_sync_n    (core_rst_sync_n),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray),
    .read_enable        (read_enable),
    .read_addr          (read_addr),
    .read_data          (read_data),
    .read_flags         (read_flags),
    .stream_ready       (stream_ready),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_last          (head_last),
    .head_user          (head_user),
    .pop                (pop)
  );

  // Parser and credits
  map_parser #(
    .LANES (LANES)
  ) u_parser (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .stream_ready    (stream_ready),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_user       (head_user),
    .line_wide       (line_wide),
    .pop             (pop),
    .wr_valid        (wr_valid),
    .wr_abort        (wr_abort),
    .wr_last         (wr_last),
    .wr_lane         (wr_lane),
    .wr_line         (wr_line),
    .wr_wide         (wr_wide),
    .wr_data         (wr_data),
    .cr_free         (cr_free),
    .cr_buf          (cr_buf)
  );

endmodule

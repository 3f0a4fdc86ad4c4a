// Plane partition

module dmr_plane #(
  parameter int LANES = dmr_config_pkg::LANES
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  input  logic [3:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]       scan_out,
  input  logic [39:0]      px_in_gray,
  input  logic             px_in_valid,
  input  logic             px_in_sol,
  input  logic             px_in_sof,
  input  logic             px_in_wide,
  output logic [47:0]      px_out_gray,
  input  logic             wr_valid,
  input  logic             wr_abort,
  input  logic [1:0]       wr_lane,
  input  logic             wr_last,
  input  logic [11:0]      wr_line,
  input  logic             wr_wide,
  input  logic [63:0]      wr_data,
  output logic [LANES-1:0] cr_free,
  output logic             cr_buf,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [9:0]       cfg_addr,
  input  logic [15:0]      cfg_wdata,
  output logic [15:0]      cfg_rdata,
  output logic             cfg_ack,
  output logic             st_underflow
);

  // Pixels in to pixels out, in cycles between the port registers' edges
  localparam int LATENCY = 9 + 4 / LANES - 1;

  if (LANES != 2 && LANES != 4) begin : gen_lanes_check
    $fatal(1, "dmr_plane: LANES must be 2 or 4");
  end

  // Tie off the scan outputs, since the chains are stitched in the layout
  assign scan_out = 4'd0;

  // Synchronize the reset
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Register the ports
  logic [39:0]      pixel_gray;
  logic             pixel_valid;
  logic             pixel_sol;
  logic             pixel_sof;
  logic             pixel_wide;
  logic             beat_valid;
  logic             beat_abort;
  logic [1:0]       beat_lane;
  logic             beat_last;
  logic [11:0]      beat_line;
  logic             beat_wide;
  logic [63:0]      beat_data;
  logic             access_request;
  logic             access_write;
  logic [9:0]       access_address;
  logic [15:0]      access_wdata;
  logic [47:0]      corrected_gray;
  logic [LANES-1:0] lane_credit;
  logic             buffer_credit;
  logic [15:0]      access_rdata;
  logic             access_done;
  logic [LANES-1:0] lane_underflow;

  plane_port_regs #(
    .LANES (LANES)
  ) u_port_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .px_in_gray     (px_in_gray),
    .px_in_valid    (px_in_valid),
    .px_in_sol      (px_in_sol),
    .px_in_sof      (px_in_sof),
    .px_in_wide     (px_in_wide),
    .wr_valid       (wr_valid),
    .wr_abort       (wr_abort),
    .wr_lane        (wr_lane),
    .wr_last        (wr_last),
    .wr_line        (wr_line),
    .wr_wide        (wr_wide),
    .wr_data        (wr_data),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .px_out_gray    (px_out_gray),
    .cr_free        (cr_free),
    .cr_buf         (cr_buf),
    .cfg_rdata      (cfg_rdata),
    .cfg_ack        (cfg_ack),
    .st_underflow   (st_underflow),
    .pixel_gray     (pixel_gray),
    .pixel_valid    (pixel_valid),
    .pixel_sol      (pixel_sol),
    .pixel_sof      (pixel_sof),
    .pixel_wide     (pixel_wide),
    .beat_valid     (beat_valid),
    .beat_abort     (beat_abort),
    .beat_lane      (beat_lane),
    .beat_last      (beat_last),
    .beat_line      (beat_line),
    .beat_wide      (beat_wide),
    .beat_data      (beat_data),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .corrected_gray (corrected_gray),
    .lane_credit    (lane_credit),
    .buffer_credit  (buffer_credit),
    .access_rdata   (access_rdata),
    .access_done    (access_done),
    .lane_underflow (lane_underflow)
  );

  // Hold the plane registers
  logic [767:0] offset;
  logic [39:0]  anchor;
  logic [47:0]  recip;
  logic [383:0] slope;
  logic [155:0] code_limit;
  logic [47:0]  code_offset;
  logic [63:0]  code_sym;

  plane_registers u_registers (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .offset         (offset),
    .anchor         (anchor),
    .recip          (recip),
    .slope          (slope),
    .code_limit     (code_limit),
    .code_offset    (code_offset),
    .code_sym       (code_sym)
  );

  // Buffer the writer beats
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_ready;
  logic             head_abort;
  logic             head_last;
  logic [11:0]      head_line;
  logic             head_wide;
  logic [63:0]      head_data;

  plane_writer_buffer #(
    .LANES (LANES)
  ) u_writer_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .push       (beat_valid),
    .push_abort (beat_abort),
    .push_lane  (beat_lane),
    .push_last  (beat_last),
    .push_line  (beat_line),
    .push_wide  (beat_wide),
    .push_data  (beat_data),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .head_abort (head_abort),
    .head_last  (head_last),
    .head_line  (head_line),
    .head_wide  (head_wide),
    .head_data  (head_data),
    .pop        (buffer_credit)
  );

  // Count the pixel lines and hold the frame's width
  logic [11:0] pixel_line;
  logic        line_wide;

  plane_line_counter #(
    .LANES (LANES)
  ) u_line_counter (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .sol      (pixel_sol),
    .sof      (pixel_sof),
    .sof_wide (pixel_wide),
    .line     (pixel_line),
    .wide     (line_wide)
  );

  // Correct the pixels
  logic               second_pass;
  logic [4*LANES-1:0] lane_sym;
  logic [LANES-1:0]   lane_sym_use;

  plane_pixel_pipe #(
    .LANES   (LANES),
    .LATENCY (LATENCY)
  ) u_pixel_pipe (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .gray         (pixel_gray),
    .valid        (pixel_valid),
    .second_pass  (second_pass),
    .lane_sym     (lane_sym),
    .lane_sym_use (lane_sym_use),
    .anchor       (anchor),
    .recip        (recip),
    .offset       (offset),
    .slope        (slope),
    .out_gray     (corrected_gray)
  );

  // Place the four banks. Lane k owns bank k at four lanes and banks 2k and
  // 2k + 1 at two, and each bank's number is the first number in its path.
  localparam int BANKS = 4 / LANES;

  logic [3:0]       bank_enable;
  logic [LANES-1:0] bank_write;
  logic [7:0]       bank_addr [LANES];
  logic [255:0]     bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    sram_sp_256x64 u_bank (
      .clk    (core_clk),
      .enable (bank_enable[b]),
      .write  (bank_write[b / BANKS]),
      .addr   (bank_addr[b / BANKS]),
      .wdata  (head_data),
      .rdata  (bank_rdata[64*b +: 64])
    );
  end

  // Decode the code streams
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    plane_lane #(
      .LANES (LANES),
      .LANE  (k)
    ) u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .code_limit  (code_limit),
      .code_offset (code_offset),
      .code_sym    (code_sym),
      .wr_valid    (lane_valid[k]),
      .wr_abort    (head_abort),
      .wr_last     (head_last),
      .wr_line     (head_line),
      .wr_wide     (head_wide),
      .wr_ready    (lane_ready[k]),
      .bank_enable (bank_enable[BANKS*k +: BANKS]),
      .bank_write  (bank_write[k]),
      .bank_addr   (bank_addr[k]),
      .bank_rdata  (bank_rdata[64*BANKS*k +: 64*BANKS]),
      .px_first    (pixel_valid),
      .px_second   (second_pass),
      .px_sol      (pixel_sol),
      .px_sof      (pixel_sof),
      .px_line     (pixel_line),
      .px_wide     (line_wide),
      .sym         (lane_sym[4*k +: 4]),
      .sym_use     (lane_sym_use[k]),
      .underflow   (lane_underflow[k]),
      .cr_free     (lane_credit[k])
    );
  end

endmodule

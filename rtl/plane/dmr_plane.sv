// Plane partition

module dmr_plane #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic [39:0] px_in_gray,
  input  logic        px_in_valid,
  input  logic        px_in_sol,
  input  logic        px_in_sof,
  output logic [47:0] px_out_gray,
  input  logic        wr_valid,
  input  logic        wr_abort,
  input  logic [1:0]  wr_lane,
  input  logic        wr_last,
  input  logic [11:0] wr_line,
  input  logic [63:0] wr_data,
  output logic [3:0]  cr_free,
  output logic        cr_buf,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic        cfg_ack,
  output logic        st_underflow
);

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
  logic [39:0] pixel_gray;
  logic        pixel_valid;
  logic        pixel_sol;
  logic        pixel_sof;
  logic        beat_valid;
  logic        beat_abort;
  logic [1:0]  beat_lane;
  logic        beat_last;
  logic [11:0] beat_line;
  logic [63:0] beat_data;
  logic        access_request;
  logic        access_write;
  logic [9:0]  access_address;
  logic [15:0] access_wdata;
  logic [47:0] corrected_gray;
  logic [3:0]  lane_credit;
  logic        buffer_credit;
  logic [15:0] access_rdata;
  logic        access_done;
  logic [3:0]  lane_underflow;

  plane_port_regs u_port_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .px_in_gray     (px_in_gray),
    .px_in_valid    (px_in_valid),
    .px_in_sol      (px_in_sol),
    .px_in_sof      (px_in_sof),
    .wr_valid       (wr_valid),
    .wr_abort       (wr_abort),
    .wr_lane        (wr_lane),
    .wr_last        (wr_last),
    .wr_line        (wr_line),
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
    .beat_valid     (beat_valid),
    .beat_abort     (beat_abort),
    .beat_lane      (beat_lane),
    .beat_last      (beat_last),
    .beat_line      (beat_line),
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
    .push_data  (beat_data),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .head_abort (head_abort),
    .head_last  (head_last),
    .head_line  (head_line),
    .head_data  (head_data),
    .pop        (buffer_credit)
  );

  // Count the pixel lines
  logic [11:0] pixel_line;

  plane_line_counter u_line_counter (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .sol   (pixel_sol),
    .sof   (pixel_sof),
    .line  (pixel_line)
  );

  // Correct the pixels
  logic [LANES-1:0]   present_valid;
  logic [4*LANES-1:0] lane_sym;
  logic [LANES-1:0]   lane_sym_use;

  plane_pixel_pipe #(
    .LANES (LANES)
  ) u_pixel_pipe (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .gray          (pixel_gray),
    .valid         (pixel_valid),
    .present_valid (present_valid),
    .lane_sym      (lane_sym),
    .lane_sym_use  (lane_sym_use),
    .anchor        (anchor),
    .recip         (recip),
    .offset        (offset),
    .slope         (slope),
    .out_gray      (corrected_gray)
  );

  // Decode the code streams
  logic [LANES-1:0] underflow;
  logic [LANES-1:0] credit;

  plane_lane #(
    .LANE (0)
  ) u_lane_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .code_limit  (code_limit),
    .code_offset (code_offset),
    .code_sym    (code_sym),
    .wr_valid    (lane_valid[0]),
    .wr_abort    (head_abort),
    .wr_last     (head_last),
    .wr_line     (head_line),
    .wr_data     (head_data),
    .wr_ready    (lane_ready[0]),
    .px_valid    (present_valid[0]),
    .px_sol      (pixel_sol),
    .px_sof      (pixel_sof),
    .px_line     (pixel_line),
    .sym         (lane_sym[0 +: 4]),
    .sym_use     (lane_sym_use[0]),
    .underflow   (underflow[0]),
    .cr_free     (credit[0])
  );

  plane_lane #(
    .LANE (1)
  ) u_lane_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .code_limit  (code_limit),
    .code_offset (code_offset),
    .code_sym    (code_sym),
    .wr_valid    (lane_valid[1]),
    .wr_abort    (head_abort),
    .wr_last     (head_last),
    .wr_line     (head_line),
    .wr_data     (head_data),
    .wr_ready    (lane_ready[1]),
    .px_valid    (present_valid[1]),
    .px_sol      (pixel_sol),
    .px_sof      (pixel_sof),
    .px_line     (pixel_line),
    .sym         (lane_sym[4 +: 4]),
    .sym_use     (lane_sym_use[1]),
    .underflow   (underflow[1]),
    .cr_free     (credit[1])
  );

  if (LANES > 2) begin : gen_lane_2
    plane_lane #(
      .LANE (2)
    ) u_lane_2 (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .code_limit  (code_limit),
      .code_offset (code_offset),
      .code_sym    (code_sym),
      .wr_valid    (lane_valid[2]),
      .wr_abort    (head_abort),
      .wr_last     (head_last),
      .wr_line     (head_line),
      .wr_data     (head_data),
      .wr_ready    (lane_ready[2]),
      .px_valid    (present_valid[2]),
      .px_sol      (pixel_sol),
      .px_sof      (pixel_sof),
      .px_line     (pixel_line),
      .sym         (lane_sym[8 +: 4]),
      .sym_use     (lane_sym_use[2]),
      .underflow   (underflow[2]),
      .cr_free     (credit[2])
    );
  end

  if (LANES > 3) begin : gen_lane_3
    plane_lane #(
      .LANE (3)
    ) u_lane_3 (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .code_limit  (code_limit),
      .code_offset (code_offset),
      .code_sym    (code_sym),
      .wr_valid    (lane_valid[3]),
      .wr_abort    (head_abort),
      .wr_last     (head_last),
      .wr_line     (head_line),
      .wr_data     (head_data),
      .wr_ready    (lane_ready[3]),
      .px_valid    (present_valid[3]),
      .px_sol      (pixel_sol),
      .px_sof      (pixel_sof),
      .px_line     (pixel_line),
      .sym         (lane_sym[12 +: 4]),
      .sym_use     (lane_sym_use[3]),
      .underflow   (underflow[3]),
      .cr_free     (credit[3])
    );
  end

  // Return status and credits
  assign lane_underflow = 4'(underflow);
  assign lane_credit    = 4'(credit);

endmodule

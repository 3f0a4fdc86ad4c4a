// Demura engine top level

module dmr_top #(
  parameter logic [7:0] RING_NODE = 8'h20,
  parameter int         LANES     = dmr_config_pkg::LANES
) (
  // pixel interface
  input  logic [159:0] pix_in_data,
  input  logic         pix_in_valid,
  input  logic         pix_in_hsync,
  input  logic         pix_in_vsync,
  output logic [191:0] pix_out_data,
  output logic         pix_out_valid,
  output logic         pix_out_hsync,
  output logic         pix_out_vsync,
  output logic         pix_underflow,

  // map stream
  input  logic         map_clk,
  input  logic         map_rst_n,
  input  logic [63:0]  map_tdata,
  input  logic         map_tvalid,
  input  logic         map_tlast,
  input  logic         map_tuser,
  output logic         map_tready,

  // ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // core clock, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // Only two and four lanes are built
  // The partitions take their lane count from the build configuration, which
  // a hardened partition's views carry too, so the top level must agree.
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "dmr_top: LANES must be 2 or 4, not %0d", LANES);
  end

  if (LANES != dmr_config_pkg::LANES) begin : g_lanes_agree
    $fatal(1, "dmr_top: LANES %0d differs from the build configuration", LANES);
  end

  // Resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // Pixel input
  logic [159:0] in_data;
  logic         in_valid;
  logic         in_hsync;
  logic         in_vsync;

  top_pixel_in u_pixel_in (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .pix_in_data  (pix_in_data),
    .pix_in_valid (pix_in_valid),
    .pix_in_hsync (pix_in_hsync),
    .pix_in_vsync (pix_in_vsync),
    .data         (in_data),
    .valid        (in_valid),
    .hsync        (in_hsync),
    .vsync        (in_vsync)
  );

  // Line sequencing
  logic        line_start;
  logic        frame_start;
  logic        active_wide;
  logic        overrun;
  logic [11:0] line;
  logic [15:0] frame_count;
  logic        blanking;
  logic [11:0] active_lines;
  logic        line_wide;

  top_line_sequencer #(
    .LANES (LANES)
  ) u_line_sequencer (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .valid        (in_valid),
    .hsync        (in_hsync),
    .vsync        (in_vsync),
    .active_lines (active_lines),
    .line_wide    (line_wide),
    .line_start   (line_start),
    .frame_start  (frame_start),
    .active_wide  (active_wide),
    .overrun      (overrun),
    .line         (line),
    .frame_count  (frame_count),
    .blanking     (blanking)
  );

  // Split the beat by plane
  logic [3:0][39:0] plane_gray;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        plane_gray[p][10*i +: 10] = in_data[40*i + 10*p +: 10];
      end
    end
  end

  // Map ingress
  logic [3:0]  wr_valid;
  logic        wr_abort;
  logic        wr_last;
  logic [1:0]  wr_lane;
  logic [11:0] wr_line;
  logic        wr_wide;
  logic [63:0] wr_data;
  logic [4*LANES-1:0] bank_free;
  logic [3:0]  buffer_free;

  map_ingress #(
    .LANES (LANES)
  ) u_map (
    .map_clk         (map_clk),
    .map_rst_n       (map_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .test_mode       (test_mode),
    .map_tdata       (map_tdata),
    .map_tvalid      (map_tvalid),
    .map_tlast       (map_tlast),
    .map_tuser       (map_tuser),
    .map_tready      (map_tready),
    .line_wide       (line_wide),
    .wr_valid        (wr_valid),
    .wr_abort        (wr_abort),
    .wr_last         (wr_last),
    .wr_lane         (wr_lane),
    .wr_line         (wr_line),
    .wr_wide         (wr_wide),
    .wr_data         (wr_data),
    .cr_free         (bank_free),
    .cr_buf          (buffer_free)
  );

  // Ring node
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [15:0] request_wdata;
  logic        acknowledge;
  logic [15:0] response_data;

  ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .ring_clk        (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .core_rst_n      (core_rst_sync_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  // Register access in core_clk
  logic [3:0]       plane_request;
  logic [3:0]       plane_ack;
  logic [3:0][15:0] plane_rdata;
  logic             register_access;
  logic [15:0]      register_rdata;
  logic [3:0]       plane_underflow;

  top_config_access u_config_access (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .request         (request),
    .request_address (request_address[15:10]),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .plane_request   (plane_request),
    .plane_ack       (plane_ack),
    .plane_rdata     (plane_rdata),
    .register_access (register_access),
    .register_rdata  (register_rdata)
  );

  top_registers #(
    .LANES (LANES)
  ) u_registers (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .access          (register_access),
    .access_write    (request_write),
    .access_address  (request_address[9:0]),
    .access_wdata    (request_wdata[11:0]),
    .read_data       (register_rdata),
    .plane_underflow (plane_underflow),
    .overrun         (overrun),
    .line            (line),
    .frame_count     (frame_count),
    .blanking        (blanking),
    .active_lines    (active_lines),
    .line_wide       (line_wide),
    .pix_underflow   (pix_underflow)
  );

  // Partitions and their boundary registers
  logic [3:0][47:0] corrected;

  logic [3:0][39:0] px_in_gray;
  logic [3:0]       px_in_valid;
  logic [3:0]       px_in_sol;
  logic [3:0]       px_in_sof;
  logic [3:0]       px_in_wide;
  logic [3:0][47:0] px_out_gray;
  logic [3:0]       plane_wr_valid;
  logic [3:0]       plane_wr_abort;
  logic [3:0]       plane_wr_last;
  logic [3:0][1:0]  plane_wr_lane;
  logic [3:0][11:0] plane_wr_line;
  logic [3:0]       plane_wr_wide;
  logic [3:0][63:0] plane_wr_data;
  logic [3:0][LANES-1:0] cr_free;
  logic [3:0]       cr_buf;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_write;
  logic [3:0][9:0]  cfg_addr;
  logic [3:0][15:0] cfg_wdata;
  logic [3:0][15:0] cfg_rdata;
  logic [3:0]       cfg_ack;
  logic [3:0]       st_underflow;

  for (genvar p = 0; p < 4; p++) begin : g_boundary
    top_plane_boundary #(
      .LANES (LANES)
    ) u_boundary (
      .core_clk       (core_clk),
      .rst_n          (core_rst_sync_n),
      .gray           (plane_gray[p]),
      .valid          (in_valid),
      .line_start     (line_start),
      .frame_start    (frame_start),
      .active_wide    (active_wide),
      .corrected      (corrected[p]),
      .write_valid    (wr_valid[p]),
      .write_abort    (wr_abort),
      .write_last     (wr_last),
      .write_lane     (wr_lane),
      .write_line     (wr_line),
      .write_wide     (wr_wide),
      .write_data     (wr_data),
      .bank_free      (bank_free[LANES*p +: LANES]),
      .buffer_free    (buffer_free[p]),
      .access_request (plane_request[p]),
      .access_write   (request_write),
      .access_address (request_address[9:0]),
      .access_wdata   (request_wdata),
      .access_rdata   (plane_rdata[p]),
      .access_ack     (plane_ack[p]),
      .underflow      (plane_underflow[p]),
      .px_in_gray     (px_in_gray[p]),
      .px_in_valid    (px_in_valid[p]),
      .px_in_sol      (px_in_sol[p]),
      .px_in_sof      (px_in_sof[p]),
      .px_in_wide     (px_in_wide[p]),
      .px_out_gray    (px_out_gray[p]),
      .wr_valid       (plane_wr_valid[p]),
      .wr_abort       (plane_wr_abort[p]),
      .wr_last        (plane_wr_last[p]),
      .wr_lane        (plane_wr_lane[p]),
      .wr_line        (plane_wr_line[p]),
      .wr_wide        (plane_wr_wide[p]),
      .wr_data        (plane_wr_data[p]),
      .cr_free        (cr_free[p]),
      .cr_buf         (cr_buf[p]),
      .cfg_req        (cfg_req[p]),
      .cfg_write      (cfg_write[p]),
      .cfg_addr       (cfg_addr[p]),
      .cfg_wdata      (cfg_wdata[p]),
      .cfg_rdata      (cfg_rdata[p]),
      .cfg_ack        (cfg_ack[p]),
      .st_underflow   (st_underflow[p])
    );
  end

  // Partitions
  // Reset, test mode and scan enable go straight from the pins, so that case
  // analysis and the scan enable reach every partition in the same cycle. The
  // layout buffers these nets.
  dmr_plane u_plane_w (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .px_in_gray   (px_in_gray[0]),
    .px_in_valid  (px_in_valid[0]),
    .px_in_sol    (px_in_sol[0]),
    .px_in_sof    (px_in_sof[0]),
    .px_in_wide   (px_in_wide[0]),
    .px_out_gray  (px_out_gray[0]),
    .wr_valid     (plane_wr_valid[0]),
    .wr_abort     (plane_wr_abort[0]),
    .wr_lane      (plane_wr_lane[0]),
    .wr_last      (plane_wr_last[0]),
    .wr_line      (plane_wr_line[0]),
    .wr_wide      (plane_wr_wide[0]),
    .wr_data      (plane_wr_data[0]),
    .cr_free      (cr_free[0]),
    .cr_buf       (cr_buf[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .cfg_ack      (cfg_ack[0]),
    .st_underflow (st_underflow[0])
  );

  dmr_plane u_plane_r (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .px_in_gray   (px_in_gray[1]),
    .px_in_valid  (px_in_valid[1]),
    .px_in_sol    (px_in_sol[1]),
    .px_in_sof    (px_in_sof[1]),
    .px_in_wide   (px_in_wide[1]),
    .px_out_gray  (px_out_gray[1]),
    .wr_valid     (plane_wr_valid[1]),
    .wr_abort     (plane_wr_abort[1]),
    .wr_lane      (plane_wr_lane[1]),
    .wr_last      (plane_wr_last[1]),
    .wr_line      (plane_wr_line[1]),
    .wr_wide      (plane_wr_wide[1]),
    .wr_data      (plane_wr_data[1]),
    .cr_free      (cr_free[1]),
    .cr_buf       (cr_buf[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .cfg_ack      (cfg_ack[1]),
    .st_underflow (st_underflow[1])
  );

  dmr_plane u_plane_g (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .px_in_gray   (px_in_gray[2]),
    .px_in_valid  (px_in_valid[2]),
    .px_in_sol    (px_in_sol[2]),
    .px_in_sof    (px_in_sof[2]),
    .px_in_wide   (px_in_wide[2]),
    .px_out_gray  (px_out_gray[2]),
    .wr_valid     (plane_wr_valid[2]),
    .wr_abort     (plane_wr_abort[2]),
    .wr_lane      (plane_wr_lane[2]),
    .wr_last      (plane_wr_last[2]),
    .wr_line      (plane_wr_line[2]),
    .wr_wide      (plane_wr_wide[2]),
    .wr_data      (plane_wr_data[2]),
    .cr_free      (cr_free[2]),
    .cr_buf       (cr_buf[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .cfg_ack      (cfg_ack[2]),
    .st_underflow (st_underflow[2])
  );

  dmr_plane u_plane_b (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .px_in_gray   (px_in_gray[3]),
    .px_in_valid  (px_in_valid[3]),
    .px_in_sol    (px_in_sol[3]),
    .px_in_sof    (px_in_sof[3]),
    .px_in_wide   (px_in_wide[3]),
    .px_out_gray  (px_out_gray[3]),
    .wr_valid     (plane_wr_valid[3]),
    .wr_abort     (plane_wr_abort[3]),
    .wr_lane      (plane_wr_lane[3]),
    .wr_last      (plane_wr_last[3]),
    .wr_line      (plane_wr_line[3]),
    .wr_wide      (plane_wr_wide[3]),
    .wr_data      (plane_wr_data[3]),
    .cr_free      (cr_free[3]),
    .cr_buf       (cr_buf[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .cfg_ack      (cfg_ack[3]),
    .st_underflow (st_underflow[3])
  );

  // Merge the planes at the output pins
  top_pixel_out #(
    .LANES (LANES)
  ) u_pixel_out (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .corrected     (corrected),
    .valid         (in_valid),
    .hsync         (in_hsync),
    .vsync         (in_vsync),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_hsync (pix_out_hsync),
    .pix_out_vsync (pix_out_vsync)
  );

  // The top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'd0;

endmodule

// Bank port contention bench

// The sign-off bench may not reach inside the design, so this monitor wraps
// it in a build of its own.
module port_tb;
  localparam int LANES = dmr_config_pkg::LANES;

  dmr_tb bench ();

  // A lane holds a writer beat only while its prefetch has the port, because
  // aborted and dropped beats are always taken. The prefetch wins the port, so
  // its wait stays at zero unless the lane's arbitration changes.
  logic [LANES-1:0] writer_held [4];
  logic [LANES-1:0] prefetch_held [4];
  logic [3:0]       buffer_beats [4];
  logic [3:0]       plane_reset_n;

  assign writer_held[0] = bench.dut.u_plane_w.lane_valid & ~bench.dut.u_plane_w.lane_ready;
  assign writer_held[1] = bench.dut.u_plane_r.lane_valid & ~bench.dut.u_plane_r.lane_ready;
  assign writer_held[2] = bench.dut.u_plane_g.lane_valid & ~bench.dut.u_plane_g.lane_ready;
  assign writer_held[3] = bench.dut.u_plane_b.lane_valid & ~bench.dut.u_plane_b.lane_ready;

  for (genvar k = 0; k < LANES; k++) begin : gen_port_monitor
    assign prefetch_held[0][k] = bench.dut.u_plane_w.gen_lane[k].u_lane.read_request & bench.dut.u_plane_w.bank_write[k];
    assign prefetch_held[1][k] = bench.dut.u_plane_r.gen_lane[k].u_lane.read_request & bench.dut.u_plane_r.bank_write[k];
    assign prefetch_held[2][k] = bench.dut.u_plane_g.gen_lane[k].u_lane.read_request & bench.dut.u_plane_g.bank_write[k];
    assign prefetch_held[3][k] = bench.dut.u_plane_b.gen_lane[k].u_lane.read_request & bench.dut.u_plane_b.bank_write[k];
  end

  // Count the head register with the slots behind it
  assign buffer_beats[0] = bench.dut.u_plane_w.u_writer_buffer.stored + 4'(|bench.dut.u_plane_w.u_writer_buffer.lane_valid);
  assign buffer_beats[1] = bench.dut.u_plane_r.u_writer_buffer.stored + 4'(|bench.dut.u_plane_r.u_writer_buffer.lane_valid);
  assign buffer_beats[2] = bench.dut.u_plane_g.u_writer_buffer.stored + 4'(|bench.dut.u_plane_g.u_writer_buffer.lane_valid);
  assign buffer_beats[3] = bench.dut.u_plane_b.u_writer_buffer.stored + 4'(|bench.dut.u_plane_b.u_writer_buffer.lane_valid);

  assign plane_reset_n = {bench.dut.u_plane_b.core_rst_n, bench.dut.u_plane_g.core_rst_n, bench.dut.u_plane_r.core_rst_n,
                          bench.dut.u_plane_w.core_rst_n};

  int writer_wait [4][LANES];
  int prefetch_wait [4][LANES];
  int writer_wait_max = 0;
  int prefetch_wait_max = 0;
  int buffer_max = 0;
  bit port_trace = 1'b0;

  initial port_trace = $test$plusargs("port_trace");

  // Follow every lane's waits and every writer buffer's fill
  always @(posedge bench.pixels.clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!plane_reset_n[p]) begin
        for (int k = 0; k < LANES; k++) begin
          writer_wait[p][k] = 0;
          prefetch_wait[p][k] = 0;
        end
        continue;
      end

      for (int k = 0; k < LANES; k++) begin
        if (writer_held[p][k]) begin
          writer_wait[p][k]++;
        end else begin
          if (port_trace && writer_wait[p][k] != 0)
            $display("[%0t ns] port: plane %0d lane %0d writer beat waited %0d cycles", $realtime, p, k,
                     writer_wait[p][k]);
          writer_wait[p][k] = 0;
        end
        if (writer_wait[p][k] > writer_wait_max)
          writer_wait_max = writer_wait[p][k];

        prefetch_wait[p][k] = prefetch_held[p][k] ? prefetch_wait[p][k] + 1 : 0;
        if (prefetch_wait[p][k] > prefetch_wait_max)
          prefetch_wait_max = prefetch_wait[p][k];
      end

      if (buffer_beats[p] > buffer_max) begin
        buffer_max = buffer_beats[p];
        if (port_trace)
          $display("[%0t ns] port: plane %0d writer buffer holds %0d beats", $realtime, p, buffer_max);
      end
    end
  end

  // Report when the run ends
  final begin
    $display("contention: writer wait max %0d cycles, writer buffer max %0d of 8, prefetch wait max %0d cycles",
             writer_wait_max, buffer_max, prefetch_wait_max);
  end

endmodule

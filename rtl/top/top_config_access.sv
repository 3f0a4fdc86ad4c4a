// Register access, core side

module top_config_access (
  input  logic             core_clk,
  input  logic             rst_n,

  // ring side of the handshake
  input  logic             request,
  input  logic [15:10]     request_address,
  output logic             acknowledge,
  output logic [15:0]      response_data,

  // targets
  output logic [3:0]       plane_request,
  input  logic [3:0]       plane_ack,
  input  logic [3:0][15:0] plane_rdata,
  output logic             register_access,
  input  logic [15:0]      register_rdata
);

  localparam logic [2:0] TOP_TARGET = 3'd4;

  logic        request_seen;
  logic        request_before;
  logic [1:0]  settle;
  logic        joined;
  logic        start;
  logic        in_space;
  logic [2:0]  target;
  logic        local_done;
  logic        plane_done;
  logic [15:0] plane_data;

  // Bring the request into core_clk
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_before <= 1'b0;
    end else begin
      request_before <= request_seen;
    end
  end

  // Join the ring's phase after a reset
  // The request keeps its level through a core reset, so the level found once
  // the synchronizer has refilled is taken as answered, not as an access. The
  // ring issues nothing until it has seen the reset end, two ring_clk edges
  // later, which is well after the third core_clk edge.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!joined) begin
      settle <= settle + 2'd1;
    end
  end

  assign joined = settle == 2'd3;

  // Start on every change of the request
  assign start    = joined & (request_seen ^ request_before);
  assign in_space = request_address[15:13] == 3'd0;
  assign target   = request_address[12:10];

  // Decode the target
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      plane_request[p] = start & in_space & (target == 3'(p));
    end
  end

  assign register_access = start & in_space & (target == TOP_TARGET);

  // Finish top and empty targets at once, planes at their acknowledge
  assign local_done = start & ~(|plane_request);
  assign plane_done = |plane_ack;

  always_comb begin
    plane_data = '0;
    for (int p = 0; p < 4; p++) begin
      plane_data = plane_data | (plane_rdata[p] & {16{plane_ack[p]}});
    end
  end

  // Return the request's level as the acknowledge
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge   <= 1'b0;
      response_data <= '0;
    end else begin
      if (!joined || local_done) begin
        acknowledge <= request_seen;
      end else if (plane_done) begin
        acknowledge <= request_before;
      end
      if (local_done) begin
        response_data <= register_access ? register_rdata : 16'd0;
      end else if (plane_done) begin
        response_data <= plane_data;
      end
    end
  end

endmodule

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
  logic        start;
  logic        in_space;
  logic [2:0]  target;
  logic        local_done;
  logic        plane_done;
  logic [15:0] plane_data;

  // Bring the request into core_clk
  // Both stages reset to 1, so a request still high from before a core
  // reset reads as old and is dropped instead of starting an access.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_before <= 1'b1;
    end else begin
      request_before <= request_seen;
    end
  end

  // Start on the rising request
  assign start    = request_seen & ~request_before;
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

  // Hold the response until the request falls
  // An access that finishes after its request was withdrawn by a ring reset
  // raises no acknowledge.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge   <= 1'b0;
      response_data <= '0;
    end else begin
      acknowledge <= request_seen & (acknowledge | local_done | plane_done);
      if (local_done) begin
        response_data <= register_access ? register_rdata : 16'd0;
      end else if (plane_done) begin
        response_data <= plane_data;
      end
    end
  end

endmodule

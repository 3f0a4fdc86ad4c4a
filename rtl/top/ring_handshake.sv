// Register access, ring side

module ring_handshake (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // node
  input  logic        issue,
  input  logic        issue_write,
  input  logic [15:0] issue_address,
  input  logic [15:0] issue_wdata,
  input  logic        frame_decided,
  input  logic        reply_taken,
  output logic        answer_done,
  output logic [15:0] answer_data,

  // core side of the handshake
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_wdata,
  input  logic        acknowledge,
  input  logic [15:0] response_data
);

  logic core_ready;
  logic acknowledge_seen;
  logic busy;
  logic load;
  logic waiting;
  logic complete;
  logic access_current;

  // See the core reset in ring_clk
  // The core's synchronized reset clears this synchronizer at once, so even a
  // reset shorter than a ring_clk period is seen for at least one edge.
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_ready)
  );

  // Bring the acknowledge into ring_clk
  // Both stages reset to 1 against a request that resets to 0, so after a
  // ring reset nothing is issued until the core has come back to that level.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Issue once the acknowledge has caught up with the request
  assign busy     = request ^ acknowledge_seen;
  assign load     = issue & core_ready & ~busy;
  assign complete = waiting & ~busy;

  // Hold the access while the request crosses
  // A ring reset moves the address outside the register space. The core
  // takes the request's fall at that reset for one more access, which then
  // reaches no target.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write   <= 1'b0;
      request_address <= 16'hFFFF;
      request_wdata   <= '0;
    end else if (load) begin
      request_write   <= issue_write;
      request_address <= issue_address;
      request_wdata   <= issue_wdata;
    end
  end

  // Toggle the request for each access
  // A core reset leaves the request as it stands. The core starts again from
  // its level, and no access is issued until core_ready is back.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
    end else begin
      request <= request ^ load;
      waiting <= load | (waiting & busy);
    end
  end

  // Keep the answer of this frame's own access
  // An access that completes after its frame's reply was taken, or after the
  // next addressed frame began, leaves the answer alone.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_current <= 1'b0;
    end else if (load) begin
      access_current <= 1'b1;
    end else if (frame_decided || reply_taken || !core_ready) begin
      access_current <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_done <= 1'b0;
      answer_data <= '0;
    end else if (frame_decided) begin
      answer_done <= 1'b0;
      answer_data <= '0;
    end else if (complete && access_current && !reply_taken) begin
      answer_done <= 1'b1;
      answer_data <= response_data;
    end
  end

endmodule

// Ring node

module ring_node #(
  parameter logic [7:0] RING_NODE = 8'h20
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // core side of the handshake
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_wdata,
  input  logic        acknowledge,
  input  logic [15:0] response_data
);

  localparam int         STAGES          = 8;
  localparam logic [2:0] LAST_SLOT       = 3'd7;
  localparam logic [7:0] STATUS_DONE     = 8'h01;
  localparam logic [7:0] STATUS_NOT_DONE = 8'h02;

  // Steps after byte 6 arrives at which bytes 4, 5 and 6 enter the last stage
  localparam logic [2:0] REPLY_HIGH   = 3'd5;
  localparam logic [2:0] REPLY_LOW    = 3'd6;
  localparam logic [2:0] REPLY_STATUS = 3'd7;

  logic [STAGES:1][7:0] stage_data;
  logic [STAGES:1]      stage_frame;
  logic                 gap;
  logic [2:0]           slot;
  logic                 addressed;
  logic [2:0]           reply_step;
  logic                 reply_read;
  logic                 reply_done;
  logic [7:0]           reply_low;

  logic                 arriving_first;
  logic [2:0]           arriving_slot;
  logic                 arriving_ours;
  logic                 frame_decided;
  logic                 read_issue;
  logic                 write_issue;
  logic                 issue;
  logic [15:0]          issue_address;
  logic [15:0]          issue_wdata;
  logic                 reply_start;
  logic                 reply_taken;
  logic                 answer_done;
  logic [15:0]          answer_data;
  logic [7:0]           last_data;

  // Place the arriving byte in its frame
  // The byte is decoded at the pins, so an access leaves on the same edge
  // that captures its last byte. The delay line holds the earlier bytes.
  assign arriving_first = ring_in_frame & gap;
  assign arriving_slot  = arriving_first ? 3'd0 : (slot == LAST_SLOT ? LAST_SLOT : slot + 3'd1);
  assign arriving_ours  = ring_in_frame & (arriving_first ? ring_in_data == RING_NODE : addressed);

  // Issue reads at byte 3 and writes at byte 5
  assign frame_decided = arriving_ours & (arriving_slot == 3'd3);
  assign read_issue    = frame_decided & ~stage_data[2][0];
  assign write_issue   = arriving_ours & (arriving_slot == 3'd5) & stage_data[4][0];
  assign issue         = read_issue | write_issue;

  assign issue_address = read_issue ? {stage_data[1], ring_in_data} : {stage_data[3], stage_data[2]};
  assign issue_wdata   = {stage_data[1], ring_in_data};

  // Reply once byte 6 has arrived
  assign reply_start = arriving_ours & (arriving_slot == 3'd6);
  assign reply_taken = reply_step == REPLY_HIGH;

  // Track the frame of the byte in the first stage
  // The gap flag resets to 0, so the rest of a frame cut by a ring reset is
  // not taken for a new frame.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap       <= 1'b0;
      slot      <= LAST_SLOT;
      addressed <= 1'b0;
    end else begin
      gap       <= ~ring_in_frame;
      slot      <= ring_in_frame ? arriving_slot : LAST_SLOT;
      addressed <= arriving_ours;
    end
  end

  // Step through the reply
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_step <= '0;
      reply_read <= 1'b0;
    end else if (reply_start) begin
      reply_step <= 3'd1;
      reply_read <= ~stage_data[5][0];
    end else if (reply_step != 3'd0) begin
      reply_step <= reply_step + 3'd1;
    end
  end

  // Keep the answer as byte 4 enters the last stage
  // It is taken no earlier, to give the access every cycle it can have, and
  // no later, because the next frame's read may clear it on the next edge.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_done <= 1'b0;
      reply_low  <= '0;
    end else if (reply_taken) begin
      reply_done <= answer_done;
      reply_low  <= answer_data[7:0];
    end
  end

  // Substitute the answer on the way into the last stage
  always_comb begin
    case (reply_step)
      REPLY_HIGH:   last_data = reply_read ? answer_data[15:8] : stage_data[STAGES-1];
      REPLY_LOW:    last_data = reply_read ? reply_low : stage_data[STAGES-1];
      REPLY_STATUS: last_data = reply_done ? STATUS_DONE : STATUS_NOT_DONE;
      default:      last_data = stage_data[STAGES-1];
    endcase
  end

  // Delay every byte by eight stages
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data  <= '0;
      stage_frame <= '0;
    end else begin
      stage_data[1]  <= ring_in_data;
      stage_frame[1] <= ring_in_frame;
      for (int s = 2; s < STAGES; s++) begin
        stage_data[s]  <= stage_data[s-1];
        stage_frame[s] <= stage_frame[s-1];
      end
      stage_data[STAGES]  <= last_data;
      stage_frame[STAGES] <= stage_frame[STAGES-1];
    end
  end

  assign ring_out_data  = stage_data[STAGES];
  assign ring_out_frame = stage_frame[STAGES];

  ring_handshake u_handshake (
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .issue           (issue),
    .issue_write     (write_issue),
    .issue_address   (issue_address),
    .issue_wdata     (issue_wdata),
    .frame_decided   (frame_decided),
    .reply_taken     (reply_taken),
    .answer_done     (answer_done),
    .answer_data     (answer_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

endmodule

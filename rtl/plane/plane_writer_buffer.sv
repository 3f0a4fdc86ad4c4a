// Writer input buffer

module plane_writer_buffer #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic             push_abort,
  input  logic [1:0]       push_lane,
  input  logic             push_last,
  input  logic [11:0]      push_line,
  input  logic             push_wide,
  input  logic [63:0]      push_data,
  output logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0] lane_ready,
  output logic             head_abort,
  output logic             head_last,
  output logic [11:0]      head_line,
  output logic             head_wide,
  output logic [63:0]      head_data,
  output logic             pop
);

  // Seven slots behind a head register hold the 8 beats that the buffer credits allow.
  // The head feeds the lanes straight from flops, because the lane's ready returns within the same cycle.
  localparam int SLOTS = 7;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] stored;
  logic       queued;
  logic       head_valid;
  logic       head_free;
  logic       head_load;

  assign queued     = stored != 3'd0;
  assign head_valid = |lane_valid;
  assign pop        = |(lane_valid & lane_ready);
  assign head_free  = ~head_valid | pop;
  assign head_load  = head_free & (queued | push);

  // Store the beats, one gated clock per slot
  logic [SLOTS-1:0][80:0] slot;

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic        slot_clk;
    logic [80:0] beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(i)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat <= '0;
      end else begin
        beat <= {push_abort, push_lane, push_last, push_line, push_wide, push_data};
      end
    end

    assign slot[i] = beat;
  end

  // Pick the oldest beat, or the arriving one when no beat waits
  logic [80:0] next_beat;
  logic [1:0]  next_lane;

  always_comb begin
    next_beat = {push_abort, push_lane, push_last, push_line, push_wide, push_data};
    if (queued) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (read_pointer == 3'(i)) begin
          next_beat = slot[i];
        end
      end
    end
  end

  assign next_lane = next_beat[79:78];

  // Load the head
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_abort <= 1'b0;
      head_last  <= 1'b0;
      head_line  <= '0;
      head_wide  <= 1'b0;
      head_data  <= '0;
    end else begin
      head_abort <= next_beat[80];
      head_last  <= next_beat[77];
      head_line  <= next_beat[76:65];
      head_wide  <= next_beat[64];
      head_data  <= next_beat[63:0];
    end
  end

  // Address the head to its lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else if (head_free) begin
      for (int j = 0; j < LANES; j++) begin
        lane_valid[j] <= head_load && (int'(next_lane) % LANES == j);
      end
    end
  end

  // Advance the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(SLOTS - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (head_load) begin
        read_pointer <= (read_pointer == 3'(SLOTS - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      stored <= stored + 3'(push) - 3'(head_load);
    end
  end

  // Check the buffer credits
  /* verilator lint_off SYNCASYNCNET */
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n) !(push && stored == 3'(SLOTS) && head_valid))
    else $error("writer beat pushed into a full buffer");
  /* verilator lint_on SYNCASYNCNET */

endmodule

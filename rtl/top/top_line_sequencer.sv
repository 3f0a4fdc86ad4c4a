// Line sequencer

module top_line_sequencer #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        hsync,
  input  logic        vsync,
  input  logic [11:0] active_lines,
  input  logic        line_wide,
  output logic        line_start,
  output logic        frame_start,
  output logic        active_wide,
  output logic        overrun,
  output logic [11:0] line,
  output logic [15:0] frame_count,
  output logic        blanking
);

  localparam logic [9:0] NARROW_LAST_BEAT = 10'd639;
  localparam logic [9:0] WIDE_LAST_BEAT   = 10'd959;

  logic        sync_pending;
  logic        frame_pending;
  logic        frame_wide;
  logic [9:0]  beat_count;
  logic [9:0]  beat_limit;
  logic [11:0] next_line;
  logic        last_beat;

  // Start a line at the first valid beat after any sync
  assign line_start  = valid & sync_pending;
  assign frame_start = line_start & frame_pending;

  // Take the active width at each frame start
  // A LINE_WIDTH write in the frame start's cycle lands at the same edge, so
  // the frame keeps the width that the register held before it.
  assign active_wide = frame_start ? line_wide : frame_wide;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_wide <= LANES == 4;
    end else if (frame_start) begin
      frame_wide <= line_wide;
    end
  end

  // Detect the last beat of the last active line
  assign beat_limit = frame_wide ? WIDE_LAST_BEAT : NARROW_LAST_BEAT;
  assign next_line  = line + 12'd1;
  assign last_beat  = valid & ~line_start & (beat_count == beat_limit) & (next_line == active_lines);

  // Hold syncs until the line they open
  // A sync in a valid beat's own cycle ends that beat's line, so only syncs
  // from earlier cycles can make the beat a line start.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pending  <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      sync_pending  <= hsync | vsync | (sync_pending & ~valid);
      frame_pending <= vsync | (frame_pending & ~line_start);
    end
  end

  // Count lines, frames and beats
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      line        <= '0;
      frame_count <= '0;
      beat_count  <= '0;
    end else begin
      if (frame_start) begin
        line <= '0;
      end else if (line_start) begin
        line <= next_line;
      end
      if (frame_start) begin
        frame_count <= frame_count + 16'd1;
      end
      if (line_start) begin
        beat_count <= 10'd1;
      end else if (valid) begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  // Flag vertical blanking
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      blanking <= 1'b1;
    end else if (frame_start) begin
      blanking <= 1'b0;
    end else if (last_beat) begin
      blanking <= 1'b1;
    end
  end

  // Flag a beat right behind another at two lanes
  if (LANES == 2) begin : g_overrun
    logic valid_before;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_before <= 1'b0;
      end else begin
        valid_before <= valid;
      end
    end

    assign overrun = valid & valid_before;
  end else begin : g_no_overrun
    assign overrun = 1'b0;
  end

endmodule

// Pixel line counter

module plane_line_counter #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sol,
  input  logic        sof,
  input  logic        sof_wide,
  output logic [11:0] line,
  output logic        wide
);

  logic [11:0] line_held;
  logic        wide_held;

  // Update the index and the frame's width in the line start cycle itself
  always_comb begin
    if (sol && sof) begin
      line = 12'd0;
      wide = sof_wide;
    end else if (sol) begin
      line = line_held + 12'd1;
      wide = wide_held;
    end else begin
      line = line_held;
      wide = wide_held;
    end
  end

  // Start from the width that the top's register resets to
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_held <= '0;
      wide_held <= LANES == 4;
    end else begin
      line_held <= line;
      wide_held <= wide;
    end
  end

endmodule

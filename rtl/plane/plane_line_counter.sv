// Pixel line counter

module plane_line_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sol,
  input  logic        sof,
  output logic [11:0] line
);

  logic [11:0] line_held;

  // Update the index in the line start cycle itself
  always_comb begin
    if (sol && sof) begin
      line = 12'd0;
    end else if (sol) begin
      line = line_held + 12'd1;
    end else begin
      line = line_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_held <= '0;
    end else begin
      line_held <= line;
    end
  end

endmodule

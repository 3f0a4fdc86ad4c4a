// Pixel input registers

module top_pixel_in (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [159:0] pix_in_data,
  input  logic         pix_in_valid,
  input  logic         pix_in_hsync,
  input  logic         pix_in_vsync,
  output logic [159:0] data,
  output logic         valid,
  output logic         hsync,
  output logic         vsync
);

  // Register the pins with nothing in front
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      data  <= '0;
      valid <= 1'b0;
      hsync <= 1'b0;
      vsync <= 1'b0;
    end else begin
      data  <= pix_in_data;
      valid <= pix_in_valid;
      hsync <= pix_in_hsync;
      vsync <= pix_in_vsync;
    end
  end

endmodule

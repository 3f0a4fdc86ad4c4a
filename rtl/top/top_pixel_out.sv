// Pixel output registers

module top_pixel_out #(
  parameter int LANES = 2
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [3:0][47:0] corrected,
  input  logic             valid,
  input  logic             hsync,
  input  logic             vsync,
  output logic [191:0]     pix_out_data,
  output logic             pix_out_valid,
  output logic             pix_out_hsync,
  output logic             pix_out_vsync
);

  // Valid and syncs enter here from the input pin registers. A partition
  // answers PLANE_LATENCY cycles after it samples a beat (10 at two lanes, 9
  // at four), and the pin and boundary registers on both sides add four. The
  // output pin register below is one of these, which leaves PLANE_LATENCY + 3
  // stages for the delay line.
  localparam int PLANE_LATENCY   = 9 + 4 / LANES - 1;
  localparam int SIDEBAND_STAGES = PLANE_LATENCY + 3;

  logic [SIDEBAND_STAGES-1:0] valid_delay;
  logic [SIDEBAND_STAGES-1:0] hsync_delay;
  logic [SIDEBAND_STAGES-1:0] vsync_delay;

  // Delay valid and syncs
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      hsync_delay <= '0;
      vsync_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[SIDEBAND_STAGES-2:0], valid};
      hsync_delay <= {hsync_delay[SIDEBAND_STAGES-2:0], hsync};
      vsync_delay <= {vsync_delay[SIDEBAND_STAGES-2:0], vsync};
    end
  end

  // Merge the planes into the pin registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_data  <= '0;
      pix_out_valid <= 1'b0;
      pix_out_hsync <= 1'b0;
      pix_out_vsync <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < 4; p++) begin
          pix_out_data[48*i + 12*p +: 12] <= corrected[p][12*i +: 12];
        end
      end
      pix_out_valid <= valid_delay[SIDEBAND_STAGES-1];
      pix_out_hsync <= hsync_delay[SIDEBAND_STAGES-1];
      pix_out_vsync <= vsync_delay[SIDEBAND_STAGES-1];
    end
  end

endmodule

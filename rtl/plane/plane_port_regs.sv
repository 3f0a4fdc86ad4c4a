// Partition port registers

module plane_port_regs #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // Pins in
  input  logic [39:0]      px_in_gray,
  input  logic             px_in_valid,
  input  logic             px_in_sol,
  input  logic             px_in_sof,
  input  logic             px_in_wide,
  input  logic             wr_valid,
  input  logic             wr_abort,
  input  logic [1:0]       wr_lane,
  input  logic             wr_last,
  input  logic [11:0]      wr_line,
  input  logic             wr_wide,
  input  logic [63:0]      wr_data,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [9:0]       cfg_addr,
  input  logic [15:0]      cfg_wdata,

  // Pins out
  output logic [47:0]      px_out_gray,
  output logic [LANES-1:0] cr_free,
  output logic             cr_buf,
  output logic [15:0]      cfg_rdata,
  output logic             cfg_ack,
  output logic             st_underflow,

  // Core side in
  output logic [39:0]      pixel_gray,
  output logic             pixel_valid,
  output logic             pixel_sol,
  output logic             pixel_sof,
  output logic             pixel_wide,
  output logic             beat_valid,
  output logic             beat_abort,
  output logic [1:0]       beat_lane,
  output logic             beat_last,
  output logic [11:0]      beat_line,
  output logic             beat_wide,
  output logic [63:0]      beat_data,
  output logic             access_request,
  output logic             access_write,
  output logic [9:0]       access_address,
  output logic [15:0]      access_wdata,

  // Core side out
  input  logic [47:0]      corrected_gray,
  input  logic [LANES-1:0] lane_credit,
  input  logic             buffer_credit,
  input  logic [15:0]      access_rdata,
  input  logic             access_done,
  input  logic [LANES-1:0] lane_underflow
);

  // Register the inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_gray     <= '0;
      pixel_valid    <= 1'b0;
      pixel_sol      <= 1'b0;
      pixel_sof      <= 1'b0;
      pixel_wide     <= 1'b0;
      beat_valid     <= 1'b0;
      beat_abort     <= 1'b0;
      beat_lane      <= '0;
      beat_last      <= 1'b0;
      beat_line      <= '0;
      beat_wide      <= 1'b0;
      beat_data      <= '0;
      access_request <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
    end else begin
      pixel_gray     <= px_in_gray;
      pixel_valid    <= px_in_valid;
      pixel_sol      <= px_in_sol;
      pixel_sof      <= px_in_sof;
      pixel_wide     <= px_in_wide;
      beat_valid     <= wr_valid;
      beat_abort     <= wr_abort;
      beat_lane      <= wr_lane;
      beat_last      <= wr_last;
      beat_line      <= wr_line;
      beat_wide      <= wr_wide;
      beat_data      <= wr_data;
      access_request <= cfg_req;
      access_write   <= cfg_write;
      access_address <= cfg_addr;
      access_wdata   <= cfg_wdata;
    end
  end

  // Register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_out_gray  <= '0;
      cr_free      <= '0;
      cr_buf       <= 1'b0;
      cfg_rdata    <= '0;
      cfg_ack      <= 1'b0;
      st_underflow <= 1'b0;
    end else begin
      px_out_gray  <= corrected_gray;
      cr_free      <= lane_credit;
      cr_buf       <= buffer_credit;
      cfg_rdata    <= access_rdata;
      cfg_ack      <= access_done;
      st_underflow <= |lane_underflow;
    end
  end

endmodule

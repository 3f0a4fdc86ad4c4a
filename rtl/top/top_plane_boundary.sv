// Partition boundary registers

module top_plane_boundary #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,

  // band side
  input  logic [39:0] gray,
  input  logic        valid,
  input  logic        line_start,
  input  logic        frame_start,
  input  logic        active_wide,
  output logic [47:0] corrected,
  input  logic        write_valid,
  input  logic        write_abort,
  input  logic        write_last,
  input  logic [1:0]  write_lane,
  input  logic [11:0] write_line,
  input  logic        write_wide,
  input  logic [63:0] write_data,
  output logic [LANES-1:0] bank_free,
  output logic        buffer_free,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [15:0] access_wdata,
  output logic [15:0] access_rdata,
  output logic        access_ack,
  output logic        underflow,

  // partition side
  output logic [39:0] px_in_gray,
  output logic        px_in_valid,
  output logic        px_in_sol,
  output logic        px_in_sof,
  output logic        px_in_wide,
  input  logic [47:0] px_out_gray,
  output logic        wr_valid,
  output logic        wr_abort,
  output logic        wr_last,
  output logic [1:0]  wr_lane,
  output logic [11:0] wr_line,
  output logic        wr_wide,
  output logic [63:0] wr_data,
  input  logic [LANES-1:0] cr_free,
  input  logic        cr_buf,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [15:0] cfg_rdata,
  input  logic        cfg_ack,
  input  logic        st_underflow
);

  // Pixels in and out
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      px_in_gray  <= '0;
      px_in_valid <= 1'b0;
      px_in_sol   <= 1'b0;
      px_in_sof   <= 1'b0;
      px_in_wide  <= 1'b0;
      corrected   <= '0;
    end else begin
      px_in_gray  <= gray;
      px_in_valid <= valid;
      px_in_sol   <= line_start;
      px_in_sof   <= frame_start;
      px_in_wide  <= active_wide;
      corrected   <= px_out_gray;
    end
  end

  // Writer beats, loaded only for this plane's beats
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_abort <= 1'b0;
      wr_last  <= 1'b0;
      wr_lane  <= '0;
      wr_line  <= '0;
      wr_wide  <= 1'b0;
      wr_data  <= '0;
    end else begin
      wr_valid <= write_valid;
      if (write_valid) begin
        wr_abort <= write_abort;
        wr_last  <= write_last;
        wr_lane  <= write_lane;
        wr_line  <= write_line;
        wr_wide  <= write_wide;
        wr_data  <= write_data;
      end
    end
  end

  // Credits and status back to the band
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_free   <= '0;
      buffer_free <= 1'b0;
      underflow   <= 1'b0;
    end else begin
      bank_free   <= cr_free;
      buffer_free <= cr_buf;
      underflow   <= st_underflow;
    end
  end

  // Register access
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req      <= 1'b0;
      cfg_write    <= 1'b0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
      access_rdata <= '0;
      access_ack   <= 1'b0;
    end else begin
      cfg_req <= access_request;
      if (access_request) begin
        cfg_write <= access_write;
        cfg_addr  <= access_address;
        cfg_wdata <= access_wdata;
      end
      access_rdata <= cfg_rdata;
      access_ack   <= cfg_ack;
    end
  end

endmodule

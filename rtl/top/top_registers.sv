// Top registers

module top_registers #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [11:0] access_wdata,
  output logic [15:0] read_data,
  input  logic [3:0]  plane_underflow,
  input  logic        overrun,
  input  logic [11:0] line,
  input  logic [15:0] frame_count,
  input  logic        blanking,
  output logic [11:0] active_lines,
  output logic        line_wide,
  output logic        pix_underflow
);

  localparam logic [9:0]  STATUS          = 10'h000;
  localparam logic [9:0]  UNDERFLOW_PLANE = 10'h001;
  localparam logic [9:0]  FRAME_COUNT     = 10'h002;
  localparam logic [9:0]  LINE            = 10'h003;
  localparam logic [9:0]  ACTIVE_LINES    = 10'h004;
  localparam logic [9:0]  ID              = 10'h005;
  localparam logic [9:0]  LINE_WIDTH      = 10'h006;
  localparam logic [9:0]  LANE_COUNT      = 10'h007;

  localparam logic [11:0] NARROW_WIDTH       = 12'd2560;
  localparam logic [11:0] WIDE_WIDTH         = 12'd3840;
  localparam logic        LINE_WIDE_RESET    = LANES == 4;
  localparam logic [11:0] ACTIVE_LINES_RESET = (LANES == 4) ? 12'd2160 : 12'd1440;
  localparam logic [15:0] ID_VALUE           = 16'hD3A1;

  logic       write_enable;
  logic       status_clear;
  logic [3:0] underflow_plane;
  logic       overrun_seen;

  assign write_enable = access & access_write;
  assign status_clear = write_enable & (access_address == STATUS);

  // Hold underflows and overruns until a write to STATUS
  // A new event in the clearing cycle wins, so the flag stays set.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow_plane <= '0;
      pix_underflow   <= 1'b0;
      overrun_seen    <= 1'b0;
    end else begin
      underflow_plane <= plane_underflow | (underflow_plane & ~{4{status_clear}});
      pix_underflow   <= (|plane_underflow) | (pix_underflow & ~status_clear);
      overrun_seen    <= overrun | (overrun_seen & ~status_clear);
    end
  end

  // Write the line count
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_lines <= ACTIVE_LINES_RESET;
    end else if (write_enable && access_address == ACTIVE_LINES) begin
      active_lines <= access_wdata;
    end
  end

  // Write the line width
  // Only two widths are legal, so one bit holds the register. A write of any
  // other value leaves it unchanged.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_wide <= LINE_WIDE_RESET;
    end else if (write_enable && access_address == LINE_WIDTH) begin
      if (access_wdata == WIDE_WIDTH) begin
        line_wide <= 1'b1;
      end else if (access_wdata == NARROW_WIDTH) begin
        line_wide <= 1'b0;
      end
    end
  end

  // Select the read value
  always_comb begin
    case (access_address)
      STATUS:          read_data = {13'd0, overrun_seen, blanking, pix_underflow};
      UNDERFLOW_PLANE: read_data = {12'd0, underflow_plane};
      FRAME_COUNT:     read_data = frame_count;
      LINE:            read_data = {4'd0, line};
      ACTIVE_LINES:    read_data = {4'd0, active_lines};
      ID:              read_data = ID_VALUE;
      LINE_WIDTH:      read_data = {4'd0, line_wide ? WIDE_WIDTH : NARROW_WIDTH};
      LANE_COUNT:      read_data = 16'(LANES);
      default:         read_data = '0;
    endcase
  end

endmodule

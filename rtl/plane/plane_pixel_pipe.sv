// Pixel correction pipeline

module plane_pixel_pipe #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [39:0]        gray,
  input  logic               valid,
  output logic [LANES-1:0]   present_valid,
  input  logic [4*LANES-1:0] lane_sym,
  input  logic [LANES-1:0]   lane_sym_use,
  input  logic [39:0]        anchor,
  input  logic [47:0]        recip,
  input  logic [767:0]       offset,
  input  logic [383:0]       slope,
  output logic [47:0]        out_gray
);

  // Delay the beat's valid
  logic valid_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid;
    end
  end

  // Present the beat to the lanes
  // With fewer than four lanes, lane j serves its second column class one cycle after the beat.
  for (genvar j = 0; j < LANES; j++) begin : gen_present
    if (j + LANES < 4) begin : gen_twice
      assign present_valid[j] = valid | valid_1;
    end else begin : gen_once
      assign present_valid[j] = valid;
    end
  end

  // Correct each pixel of the beat
  for (genvar i = 0; i < 4; i++) begin : gen_pixel
    localparam int LANE = i % LANES;

    logic [3:0] symbol;
    logic       correct;

    if (i < LANES) begin : gen_first_pass
      logic [3:0] symbol_2;
      logic       correct_2;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          symbol_2  <= '0;
          correct_2 <= 1'b0;
        end else begin
          symbol_2  <= lane_sym[4*LANE +: 4];
          correct_2 <= lane_sym_use[LANE] & valid_1;
        end
      end

      assign symbol  = symbol_2;
      assign correct = correct_2;
    end else begin : gen_second_pass
      logic valid_2;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_2 <= 1'b0;
        end else begin
          valid_2 <= valid_1;
        end
      end

      // Take the symbol straight from the lane, which answers one cycle later on its second pass
      assign symbol  = lane_sym[4*LANE +: 4];
      assign correct = lane_sym_use[LANE] & valid_2;
    end

    plane_correct u_correct (
      .clk      (clk),
      .rst_n    (rst_n),
      .gray     (gray[10*i +: 10]),
      .symbol   (symbol),
      .correct  (correct),
      .anchor   (anchor),
      .recip    (recip),
      .offset   (offset),
      .slope    (slope),
      .out_gray (out_gray[12*i +: 12])
    );
  end

endmodule

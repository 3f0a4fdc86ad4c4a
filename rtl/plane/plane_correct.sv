// Subpixel correction path

module plane_correct (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [9:0]   gray,
  input  logic [3:0]   symbol,
  input  logic         correct,
  input  logic [39:0]  anchor,
  input  logic [47:0]  recip,
  input  logic [767:0] offset,
  input  logic [383:0] slope,
  output logic [11:0]  out_gray
);

  // Select the band (rank 1)
  logic [10:0] anchor_difference [4];
  logic [3:0]  at_anchor;
  logic        below;
  logic        above;
  logic [1:0]  band_next;
  logic [9:0]  distance_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      anchor_difference[b] = {1'b0, gray} - {1'b0, anchor[10*b +: 10]};
      at_anchor[b]   = ~anchor_difference[b][10];
    end
  end

  assign below = ~at_anchor[0];
  assign above = at_anchor[0] & at_anchor[3];

  always_comb begin
    if (below) begin
      band_next = 2'd0;
    end else if (above) begin
      band_next = 2'd3;
    end else if (at_anchor[2]) begin
      band_next = 2'd2;
    end else if (at_anchor[1]) begin
      band_next = 2'd1;
    end else begin
      band_next = 2'd0;
    end
  end

  // Zero the distance outside the anchors so that f is zero there
  always_comb begin
    if (below || above) begin
      distance_next = 10'd0;
    end else begin
      distance_next = anchor_difference[band_next][9:0];
    end
  end

  logic [9:0] gray_1;
  logic [1:0] band_1;
  logic [9:0] distance_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_1     <= '0;
      band_1     <= '0;
      distance_1 <= '0;
    end else begin
      gray_1     <= gray;
      band_1     <= band_next;
      distance_1 <= distance_next;
    end
  end

  // Find the fraction within the band (rank 2)
  logic [15:0] recip_selected;
  logic [17:0] fraction_product;
  logic [7:0]  fraction_next;

  always_comb begin
    case (band_1)
      2'd1:    recip_selected = recip[16 +: 16];
      2'd2:    recip_selected = recip[32 +: 16];
      default: recip_selected = recip[0 +: 16];
    endcase
  end

  assign fraction_product = 18'(({16'd0, distance_1} * {10'd0, recip_selected}) >> 8);

  // Saturate at 255 when the product reaches 2**16
  assign fraction_next = (|fraction_product[17:8]) ? 8'd255 : fraction_product[7:0];

  logic [9:0] gray_2;
  logic [1:0] band_2;
  logic [7:0] fraction_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_2     <= '0;
      band_2     <= '0;
      fraction_2 <= '0;
    end else begin
      gray_2     <= gray_1;
      band_2     <= band_1;
      fraction_2 <= fraction_next;
    end
  end

  // Look up both table entries (rank 3)
  logic [11:0] entry [4];
  logic [11:0] entry_low;
  logic [11:0] entry_high;
  logic [12:0] delta_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      entry[b] = offset[12 * (16 * b + int'(symbol)) +: 12];
    end
  end

  always_comb begin
    case (band_2)
      2'd1: begin
        entry_low  = entry[1];
        entry_high = entry[2];
      end
      2'd2: begin
        entry_low  = entry[2];
        entry_high = entry[3];
      end
      2'd3: begin
        entry_low  = entry[3];
        entry_high = entry[3];
      end
      default: begin
        entry_low  = entry[0];
        entry_high = entry[1];
      end
    endcase
  end

  assign delta_next = {entry_high[11], entry_high} - {entry_low[11], entry_low};

  logic [9:0]  gray_3;
  logic        correct_3;
  logic [11:0] base_3;
  logic [12:0] delta_3;
  logic [7:0]  fraction_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_3     <= '0;
      correct_3  <= 1'b0;
      base_3     <= '0;
      delta_3    <= '0;
      fraction_3 <= '0;
    end else begin
      gray_3     <= gray_2;
      correct_3  <= correct;
      base_3     <= entry_low;
      delta_3    <= delta_next;
      fraction_3 <= fraction_2;
    end
  end

  // Scale the step between bands (rank 4)
  logic signed [20:0] step_product;

  assign step_product = $signed(delta_3) * $signed({1'b0, fraction_3});

  logic [9:0]         gray_4;
  logic               correct_4;
  logic [11:0]        base_4;
  logic signed [20:0] step_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_4    <= '0;
      correct_4 <= 1'b0;
      base_4    <= '0;
      step_4    <= '0;
    end else begin
      gray_4    <= gray_3;
      correct_4 <= correct_3;
      base_4    <= base_3;
      step_4    <= step_product;
    end
  end

  // Add the step and look up the slope (rank 5)
  logic [11:0] offset_next;
  logic [11:0] slope_next;

  // Force the offset to zero for an uncorrected pixel, which then rounds to 4 * gray
  always_comb begin
    if (correct_4) begin
      offset_next = base_4 + 12'(step_4 >>> 8);
    end else begin
      offset_next = 12'd0;
    end
  end

  assign slope_next = slope[12 * int'(gray_4[9:5]) +: 12];

  logic [9:0]  gray_5;
  logic [11:0] offset_5;
  logic [11:0] slope_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_5   <= '0;
      offset_5 <= '0;
      slope_5  <= '0;
    end else begin
      gray_5   <= gray_4;
      offset_5 <= offset_next;
      slope_5  <= slope_next;
    end
  end

  // Scale the offset by the slope (rank 6)
  logic signed [23:0] gamma_product;

  assign gamma_product = 24'($signed(offset_5)) * $signed({12'd0, slope_5});

  logic [9:0]         gray_6;
  logic signed [23:0] gamma_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_6  <= '0;
      gamma_6 <= '0;
    end else begin
      gray_6  <= gray_5;
      gamma_6 <= gamma_product;
    end
  end

  // Add the gray and round half up (rank 7)
  // The rounding constant 2**11 only carries into bit 12 when bit 11 of the product is set.
  logic signed [13:0] level_next;

  assign level_next = $signed({2'b00, gray_6, 2'b00}) + 14'(gamma_6 >>> 12) + $signed({13'd0, gamma_6[11]});

  logic signed [13:0] level_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_7 <= '0;
    end else begin
      level_7 <= level_next;
    end
  end

  // Clamp to 12 bits (rank 8)
  logic [11:0] level_clamped;

  always_comb begin
    if (level_7[13]) begin
      level_clamped = 12'd0;
    end else if (level_7[12]) begin
      level_clamped = 12'd4095;
    end else begin
      level_clamped = level_7[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_gray <= '0;
    end else begin
      out_gray <= level_clamped;
    end
  end

endmodule

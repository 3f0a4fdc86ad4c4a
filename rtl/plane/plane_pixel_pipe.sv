// Pixel correction pipeline

module plane_pixel_pipe #(
  parameter int LANES   = 2,
  parameter int LATENCY = 10
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [39:0]        gray,
  input  logic               valid,
  output logic               second_pass,
  input  logic [4*LANES-1:0] lane_sym,
  input  logic [LANES-1:0]   lane_sym_use,
  input  logic [39:0]        anchor,
  input  logic [47:0]        recip,
  input  logic [767:0]       offset,
  input  logic [383:0]       slope,
  output logic [47:0]        out_gray
);

  if (LANES == 4) begin : gen_four
    logic valid_1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_1 <= 1'b0;
      end else begin
        valid_1 <= valid;
      end
    end

    assign second_pass = 1'b0;

    // Correct each pixel of the beat in its own path
    for (genvar i = 0; i < 4; i++) begin : gen_pixel
      logic [3:0] symbol_2;
      logic       correct_2;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          symbol_2  <= '0;
          correct_2 <= 1'b0;
        end else begin
          symbol_2  <= lane_sym[4*i +: 4];
          correct_2 <= lane_sym_use[i] & valid_1;
        end
      end

      plane_correct u_correct (
        .clk      (clk),
        .rst_n    (rst_n),
        .gray     (gray[10*i +: 10]),
        .symbol   (symbol_2),
        .correct  (correct_2),
        .anchor   (anchor),
        .recip    (recip),
        .offset   (offset),
        .slope    (slope),
        .out_gray (out_gray[12*i +: 12])
      );
    end
  end else begin : gen_two
    // Stages from the input port register to the assembled beat
    localparam int DEPTH = LATENCY - 1;

    // Delay the beat's valid
    logic [DEPTH:1] valid_delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_delay <= '0;
      end else begin
        valid_delay <= {valid_delay[DEPTH-1:1], valid};
      end
    end

    // Lanes take the second symbol of a beat in the cycle after it
    assign second_pass = valid_delay[1];

    // Delay the grays of every input, because two paths cannot carry the
    // four new pixels of each cycle outside the beats. The first stage of
    // pixels 2 and 3 also holds them for the paths.
    logic [19:0] plain_low  [1:DEPTH-1];
    logic [19:0] plain_high [1:DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 1; s < DEPTH; s++) begin
          plain_low[s] <= '0;
        end
        for (int s = 1; s <= DEPTH; s++) begin
          plain_high[s] <= '0;
        end
      end else begin
        plain_low[1]  <= gray[19:0];
        plain_high[1] <= gray[39:20];
        for (int s = 2; s < DEPTH; s++) begin
          plain_low[s] <= plain_low[s-1];
        end
        for (int s = 2; s <= DEPTH; s++) begin
          plain_high[s] <= plain_high[s-1];
        end
      end
    end

    // Run pixels 0 and 1 through the paths in the beat's cycle and pixels 2
    // and 3 in the next. Lane p serves path p.
    logic [23:0] path_gray;

    for (genvar p = 0; p < 2; p++) begin : gen_path
      logic [9:0] entry_gray;
      logic [3:0] symbol_2;
      logic       correct_2;

      assign entry_gray = valid_delay[1] ? plain_high[1][10*p +: 10] : gray[10*p +: 10];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          symbol_2  <= '0;
          correct_2 <= 1'b0;
        end else begin
          symbol_2  <= lane_sym[4*p +: 4];
          correct_2 <= lane_sym_use[p];
        end
      end

      plane_correct u_correct (
        .clk      (clk),
        .rst_n    (rst_n),
        .gray     (entry_gray),
        .symbol   (symbol_2),
        .correct  (correct_2),
        .anchor   (anchor),
        .recip    (recip),
        .offset   (offset),
        .slope    (slope),
        .out_gray (path_gray[12*p +: 12])
      );
    end

    // Hold the first pair for the second. A path result belongs to a second
    // pair when the input DEPTH cycles back was a beat, and then the first
    // pair of the input after that beat never entered a path and is taken
    // uncorrected.
    logic [23:0] first_pair;
    logic        second_in_path;

    assign second_in_path = valid_delay[DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_pair <= '0;
      end else if (second_in_path) begin
        first_pair <= {plain_low[DEPTH-1][19:10], 2'b00, plain_low[DEPTH-1][9:0], 2'b00};
      end else begin
        first_pair <= path_gray;
      end
    end

    // Assemble the beat
    assign out_gray[23:0]  = first_pair;
    assign out_gray[47:24] = second_in_path ? path_gray : {plain_high[DEPTH][19:10], 2'b00, plain_high[DEPTH][9:0], 2'b00};
  end

endmodule

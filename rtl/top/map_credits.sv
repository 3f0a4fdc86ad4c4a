// Writer credit counters

module map_credits #(
  parameter int SEGMENTS     = 8,
  parameter int BANK_CREDITS = 512,
  parameter int LENGTH_BITS  = 9,
  localparam int SEGMENT_BITS = $clog2(SEGMENTS),
  localparam int COUNT_BITS   = $clog2(BANK_CREDITS + 1)
) (
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                bank_take,
  input  logic                                bank_give,
  input  logic [SEGMENT_BITS-1:0]             bank_index,
  input  logic [LENGTH_BITS-1:0]              bank_amount,
  input  logic [3:0]                          buffer_take,
  input  logic [SEGMENTS-1:0]                 cr_free,
  input  logic [3:0]                          cr_buf,
  output logic [SEGMENTS-1:0][COUNT_BITS-1:0] bank_count,
  output logic [3:0][3:0]                     buffer_count
);

  logic                    take_pending;
  logic                    give_pending;
  logic [SEGMENT_BITS-1:0] index_pending;
  logic [LENGTH_BITS-1:0]  amount_pending;
  logic [COUNT_BITS-1:0]   bank_change;
  logic [3:0][3:0]         buffer_kept;
  logic [3:0][3:0]         buffer_spent;

  // Apply a bank charge one cycle after its beat. The parser checks a lane again only at the next
  // record's segment of that lane, at least three words later, so the late count is never used.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_pending   <= 1'b0;
      give_pending   <= 1'b0;
      index_pending  <= '0;
      amount_pending <= '0;
    end else begin
      take_pending <= bank_take;
      give_pending <= bank_give;
      if (bank_take || bank_give) begin
        index_pending  <= bank_index;
        amount_pending <= bank_amount;
      end
    end
  end

  // Form the signed change of the selected lane
  always_comb begin
    if (take_pending) begin
      bank_change = -COUNT_BITS'(amount_pending);
    end else if (give_pending) begin
      bank_change = COUNT_BITS'(amount_pending);
    end else begin
      bank_change = '0;
    end
  end

  // Count bank credits
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < SEGMENTS; lane++) begin
        bank_count[lane] <= COUNT_BITS'(BANK_CREDITS);
      end
    end else begin
      for (int lane = 0; lane < SEGMENTS; lane++) begin
        if (index_pending == SEGMENT_BITS'(lane)) begin
          bank_count[lane] <= bank_count[lane] + bank_change + COUNT_BITS'(cr_free[lane]);
        end else begin
          bank_count[lane] <= bank_count[lane] + COUNT_BITS'(cr_free[lane]);
        end
      end
    end
  end

  // Count buffer credits, with both sums ready before the late take arrives
  for (genvar plane = 0; plane < 4; plane++) begin : g_buffer_sum
    assign buffer_kept[plane] = buffer_count[plane] + {3'd0, cr_buf[plane]};
    assign buffer_spent[plane] = buffer_kept[plane] - 4'd1;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int plane = 0; plane < 4; plane++) begin
        buffer_count[plane] <= 4'd8;
      end
    end else begin
      for (int plane = 0; plane < 4; plane++) begin
        buffer_count[plane] <= buffer_take[plane] ? buffer_spent[plane] : buffer_kept[plane];
      end
    end
  end

endmodule

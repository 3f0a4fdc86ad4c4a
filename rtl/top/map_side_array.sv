// Map FIFO side array

module map_side_array (
  input  logic       write_clk,
  input  logic       rst_n,
  input  logic       write_enable,
  input  logic [7:0] write_addr,
  input  logic [1:0] write_flags,
  input  logic [7:0] read_addr,
  output logic [1:0] read_flags
);

  logic [1:0] entry [256];

  // Store last and user beside each memory word
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 256; index++) begin
        entry[index] <= '0;
      end
    end else if (write_enable) begin
      entry[write_addr] <= write_flags;
    end
  end

  // Read on the other clock, behind the write pointer's synchronizer
  assign read_flags = entry[read_addr];

endmodule

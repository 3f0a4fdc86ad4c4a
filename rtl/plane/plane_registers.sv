// Plane register file

module plane_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         access_request,
  input  logic         access_write,
  input  logic [9:0]   access_address,
  input  logic [15:0]  access_wdata,
  output logic         access_done,
  output logic [15:0]  access_rdata,
  output logic [767:0] offset,
  output logic [39:0]  anchor,
  output logic [47:0]  recip,
  output logic [383:0] slope,
  output logic [155:0] code_limit,
  output logic [47:0]  code_offset,
  output logic [63:0]  code_sym
);

  // Decode the register groups
  logic hit_offset;
  logic hit_anchor;
  logic hit_recip;
  logic hit_slope;
  logic hit_code_limit;
  logic hit_code_offset;
  logic hit_code_sym;

  assign hit_offset      = access_address[9:6] == 4'h0;
  assign hit_anchor      = access_address[9:2] == 8'h10;
  assign hit_recip       = (access_address[9:2] == 8'h11) && (access_address[1:0] != 2'd3);
  assign hit_slope       = access_address[9:5] == 5'h03;
  assign hit_code_limit  = (access_address[9:4] == 6'h08) && (access_address[3:0] < 4'd12);
  assign hit_code_offset = (access_address[9:4] == 6'h09) && (access_address[3:0] < 4'd12);
  assign hit_code_sym    = access_address[9:4] == 6'h0A;

  logic write;

  assign write = access_request & access_write;

  // Gate each group's clock on a write to that group
  logic clk_offset;
  logic clk_anchor;
  logic clk_recip;
  logic clk_slope;
  logic clk_code_limit;
  logic clk_code_offset;
  logic clk_code_sym;

  clock_gate u_gate_offset (
    .clk         (clk),
    .enable      (write & hit_offset),
    .test_enable (test_mode),
    .gated_clk   (clk_offset)
  );

  clock_gate u_gate_anchor (
    .clk         (clk),
    .enable      (write & hit_anchor),
    .test_enable (test_mode),
    .gated_clk   (clk_anchor)
  );

  clock_gate u_gate_recip (
    .clk         (clk),
    .enable      (write & hit_recip),
    .test_enable (test_mode),
    .gated_clk   (clk_recip)
  );

  clock_gate u_gate_slope (
    .clk         (clk),
    .enable      (write & hit_slope),
    .test_enable (test_mode),
    .gated_clk   (clk_slope)
  );

  clock_gate u_gate_code_limit (
    .clk         (clk),
    .enable      (write & hit_code_limit),
    .test_enable (test_mode),
    .gated_clk   (clk_code_limit)
  );

  clock_gate u_gate_code_offset (
    .clk         (clk),
    .enable      (write & hit_code_offset),
    .test_enable (test_mode),
    .gated_clk   (clk_code_offset)
  );

  clock_gate u_gate_code_sym (
    .clk         (clk),
    .enable      (write & hit_code_sym),
    .test_enable (test_mode),
    .gated_clk   (clk_code_sym)
  );

  // Load the register groups
  // Each flop keeps its own load enable, because the group clock also runs in scan test and on writes to other registers of the group.
  logic [11:0] offset_table [64];
  logic [9:0]  anchor_table [4];
  logic [15:0] recip_table [3];
  logic [11:0] slope_table [32];
  logic [12:0] code_limit_table [12];
  logic [3:0]  code_offset_table [12];
  logic [3:0]  code_sym_table [16];

  always_ff @(posedge clk_offset or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        offset_table[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (write && hit_offset && access_address[5:0] == 6'(i)) begin
          offset_table[i] <= access_wdata[11:0];
        end
      end
    end
  end

  always_ff @(posedge clk_anchor or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        anchor_table[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write && hit_anchor && access_address[1:0] == 2'(i)) begin
          anchor_table[i] <= access_wdata[9:0];
        end
      end
    end
  end

  always_ff @(posedge clk_recip or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        recip_table[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (write && hit_recip && access_address[1:0] == 2'(i)) begin
          recip_table[i] <= access_wdata;
        end
      end
    end
  end

  always_ff @(posedge clk_slope or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        slope_table[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (write && hit_slope && access_address[4:0] == 5'(i)) begin
          slope_table[i] <= access_wdata[11:0];
        end
      end
    end
  end

  always_ff @(posedge clk_code_limit or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 12; i++) begin
        code_limit_table[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 12; i++) begin
        if (write && hit_code_limit && access_address[3:0] == 4'(i)) begin
          code_limit_table[i] <= access_wdata[12:0];
        end
      end
    end
  end

  always_ff @(posedge clk_code_offset or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 12; i++) begin
        code_offset_table[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 12; i++) begin
        if (write && hit_code_offset && access_address[3:0] == 4'(i)) begin
          code_offset_table[i] <= access_wdata[3:0];
        end
      end
    end
  end

  always_ff @(posedge clk_code_sym or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        code_sym_table[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (write && hit_code_sym && access_address[3:0] == 4'(i)) begin
          code_sym_table[i] <= access_wdata[3:0];
        end
      end
    end
  end

  // Flatten the tables for the pipeline and the lanes
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      offset[12*i +: 12] = offset_table[i];
    end
    for (int i = 0; i < 4; i++) begin
      anchor[10*i +: 10] = anchor_table[i];
    end
    for (int i = 0; i < 3; i++) begin
      recip[16*i +: 16] = recip_table[i];
    end
    for (int i = 0; i < 32; i++) begin
      slope[12*i +: 12] = slope_table[i];
    end
    for (int i = 0; i < 12; i++) begin
      code_limit[13*i +: 13]  = code_limit_table[i];
      code_offset[4*i +: 4]   = code_offset_table[i];
    end
    for (int i = 0; i < 16; i++) begin
      code_sym[4*i +: 4] = code_sym_table[i];
    end
  end

  // Hold the access for one cycle so that the acknowledge lands 3 cycles after the request
  logic       pending;
  logic       pending_read;
  logic [9:0] pending_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      pending_read    <= 1'b0;
      pending_address <= '0;
    end else begin
      pending         <= access_request;
      pending_read    <= access_request & ~access_write;
      pending_address <= access_address;
    end
  end

  // Select the read data
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    if (pending_address[9:6] == 4'h0) begin
      read_value = {{4{offset_table[pending_address[5:0]][11]}}, offset_table[pending_address[5:0]]};
    end else if (pending_address[9:2] == 8'h10) begin
      read_value = {6'd0, anchor_table[pending_address[1:0]]};
    end else if (pending_address[9:2] == 8'h11) begin
      case (pending_address[1:0])
        2'd0:    read_value = recip_table[0];
        2'd1:    read_value = recip_table[1];
        2'd2:    read_value = recip_table[2];
        default: read_value = 16'd0;
      endcase
    end else if (pending_address[9:5] == 5'h03) begin
      read_value = {4'd0, slope_table[pending_address[4:0]]};
    end else if (pending_address[9:4] == 6'h08) begin
      if (pending_address[3:0] < 4'd12) begin
        read_value = {3'd0, code_limit_table[pending_address[3:0]]};
      end
    end else if (pending_address[9:4] == 6'h09) begin
      if (pending_address[3:0] < 4'd12) begin
        read_value = {12'd0, code_offset_table[pending_address[3:0]]};
      end
    end else if (pending_address[9:4] == 6'h0A) begin
      read_value = {12'd0, code_sym_table[pending_address[3:0]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done  <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= pending;
      if (pending_read) begin
        access_rdata <= read_value;
      end else begin
        access_rdata <= 16'd0;
      end
    end
  end

endmodule

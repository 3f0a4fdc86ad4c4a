// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int PATTERN = 24;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [191:0]      pix_out_data;
  logic              pix_out_valid;
  logic              pix_out_hsync;
  logic              pix_out_vsync;
  logic              pix_underflow;
  logic              map_tready;
  logic [7:0]        ring_out_data;
  logic              ring_out_frame;

  int                expected_length [CHAINS];
  int                measured_length [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int                errors = 0;
  int                longest = 0;

  // Shift every clock pin together at 40 MHz
  always #12.5 clk = ~clk;

  dmr_top dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .map_clk        (clk),
    .map_rst_n      (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .pix_in_data    (160'd0),
    .pix_in_valid   (1'b0),
    .pix_in_hsync   (1'b0),
    .pix_in_vsync   (1'b0),
    .pix_out_data   (pix_out_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_hsync  (pix_out_hsync),
    .pix_out_vsync  (pix_out_vsync),
    .pix_underflow  (pix_underflow),
    .map_tdata      (64'd0),
    .map_tvalid     (1'b0),
    .map_tlast      (1'b0),
    .map_tuser      (1'b0),
    .map_tready     (map_tready),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    // Read the chain lengths that the layout reports
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), expected_length[i])) begin
        $display("scan: no length given for chain %0d", i);
        errors++;
      end
      if (expected_length[i] > longest) longest = expected_length[i];
      pattern[i] = PATTERN'($urandom);
      measured_length[i] = -1;
    end

    // Flush zeros through every chain
    $display("scan: flushing %0d cycles of zeros", longest + 50);
    repeat (longest + 50) @(negedge clk);
    for (int i = 0; i < CHAINS; i++) begin
      if (scan_out[i] !== 1'b0) begin
        $display("scan: chain %0d gives %b after the flush", i, scan_out[i]);
        errors++;
      end
    end

    // Send a marker bit and a pattern into every chain, and watch the outputs
    $display("scan: shifting a marker and %0d pattern bits", PATTERN);
    fork
      begin
        for (int step = 0; step <= PATTERN; step++) begin
          for (int i = 0; i < CHAINS; i++)
            scan_in[i] = (step == 0) ? 1'b1 : pattern[i][PATTERN - step];
          @(negedge clk);
        end
        scan_in = '0;
      end
      begin
        for (int cycle = 1; cycle <= longest + PATTERN + 10; cycle++) begin
          @(negedge clk);
          for (int i = 0; i < CHAINS; i++) begin
            if (measured_length[i] < 0 && scan_out[i] === 1'b1) begin
              measured_length[i] = cycle;
            end else if (measured_length[i] > 0 && cycle - measured_length[i] <= PATTERN) begin
              if (scan_out[i] !== pattern[i][PATTERN - (cycle - measured_length[i])]) begin
                $display("scan: chain %0d bit %0d of the pattern is %b", i, cycle - measured_length[i], scan_out[i]);
                errors++;
              end
            end
          end
        end
      end
    join

    // Compare the lengths
    for (int i = 0; i < CHAINS; i++) begin
      if (measured_length[i] != expected_length[i]) begin
        $display("scan: chain %0d is %0d flops long, the layout reports %0d", i, measured_length[i], expected_length[i]);
        errors++;
      end else begin
        $display("scan: chain %0d passes, %0d flops", i, measured_length[i]);
      end
    end

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule

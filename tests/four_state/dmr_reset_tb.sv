// Control outputs after reset

`timescale 1ns/1ps

module dmr_reset_tb;

  logic         core_clk = 1'b0;
  logic         map_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         map_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [159:0] pix_in_data = '0;
  logic         pix_in_valid = 1'b0;
  logic         pix_in_hsync = 1'b0;
  logic         pix_in_vsync = 1'b0;
  logic [191:0] pix_out_data;
  logic         pix_out_valid;
  logic         pix_out_hsync;
  logic         pix_out_vsync;
  logic         pix_underflow;
  logic [63:0]  map_tdata = '0;
  logic         map_tvalid = 1'b0;
  logic         map_tlast = 1'b0;
  logic         map_tuser = 1'b0;
  logic         map_tready;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  int           unknown = 0;
  int           checked = 0;

  dmr_top dut (.*);

  always #3.225 core_clk = ~core_clk;
  always #4.0 map_clk = ~map_clk;
  always #25.0 ring_clk = ~ring_clk;

  // Count every control output that is not 0 or 1
  task automatic check_controls(string when);
    logic [6:0] controls;
    controls = {pix_out_valid, pix_out_hsync, pix_out_vsync, pix_underflow, map_tready, ring_out_frame, ^ring_out_data};
    checked++;
    if ($isunknown(controls) || $isunknown(pix_out_data)) begin
      unknown++;
      if (unknown <= 10)
        $display("four-state: unknown output %s at %0t ns: valid %b hsync %b vsync %b underflow %b tready %b frame %b",
                 when, $realtime, pix_out_valid, pix_out_hsync, pix_out_vsync, pix_underflow, map_tready, ring_out_frame);
    end
  endtask

  initial begin
    $display("four-state: resets asserted, inputs idle");
    #200;
    for (int i = 0; i < 20; i++) begin
      @(negedge core_clk);
      check_controls("in reset");
    end

    $display("four-state: resets released");
    core_rst_n = 1'b1;
    map_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (400) begin
      @(negedge core_clk);
      check_controls("after reset");
    end

    $display("four-state: %0d cycles checked, %0d with an unknown output", checked, unknown);
    if (unknown == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule

// Pixel port signals

`timescale 1ns/1ps

interface pixel_if;
  logic         clk;
  logic         rst_n;
  logic [159:0] in_data;
  logic         in_valid;
  logic         in_hsync;
  logic         in_vsync;
  logic [191:0] out_data;
  logic         out_valid;
  logic         out_hsync;
  logic         out_vsync;
  logic         underflow;
endinterface

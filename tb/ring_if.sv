// Ring signals

`timescale 1ns/1ps

interface ring_if;
  logic       clk;
  logic       rst_n;
  logic [7:0] in_data;
  logic       in_frame;
  logic [7:0] out_data;
  logic       out_frame;
endinterface

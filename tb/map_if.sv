// Map stream signals

`timescale 1ns/1ps

interface map_if;
  logic        clk;
  logic        rst_n;
  logic [63:0] tdata;
  logic        tvalid;
  logic        tlast;
  logic        tuser;
  logic        tready;
endinterface

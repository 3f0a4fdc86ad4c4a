// Top-level testbench package

`timescale 1ns/1ps

package dmr_tb_pkg;
  `include "plane_tables.svh"
  `include "register_shadow.svh"
  `include "bench_cases.svh"
  `include "bench_state.svh"
  `include "pixel_checker.svh"
  `include "pixel_source.svh"
  `include "map_source.svh"
  `include "ring_host.svh"
  `include "bench_env.svh"
endpackage

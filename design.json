{
  "top": "dmr_top",
  "files": [
    "build/src/rtl/common/clock_gate.sv",
    "build/src/rtl/common/dmr_config_pkg.sv",
    "build/src/rtl/common/reset_sync.sv",
    "build/src/rtl/common/sram_2p_256x32.sv",
    "build/src/rtl/common/sram_sp_256x64.sv",
    "build/src/rtl/common/sync_bit.sv",
    "build/src/rtl/plane/dmr_plane.sv",
    "build/src/rtl/plane/plane_correct.sv",
    "build/src/rtl/plane/plane_lane.sv",
    "build/src/rtl/plane/plane_lane_decode.sv",
    "build/src/rtl/plane/plane_lane_fetch.sv",
    "build/src/rtl/plane/plane_lane_list.sv",
    "build/src/rtl/plane/plane_line_counter.sv",
    "build/src/rtl/plane/plane_pixel_pipe.sv",
    "build/src/rtl/plane/plane_port_regs.sv",
    "build/src/rtl/plane/plane_registers.sv",
    "build/src/rtl/plane/plane_writer_buffer.sv",
    "build/src/rtl/top/dmr_top.sv",
    "build/src/rtl/top/map_credits.sv",
    "build/src/rtl/top/map_fifo_read.sv",
    "build/src/rtl/top/map_fifo_write.sv",
    "build/src/rtl/top/map_ingress.sv",
    "build/src/rtl/top/map_parser.sv",
    "build/src/rtl/top/map_side_array.sv",
    "build/src/rtl/top/ring_handshake.sv",
    "build/src/rtl/top/ring_node.sv",
    "build/src/rtl/top/top_config_access.sv",
    "build/src/rtl/top/top_line_sequencer.sv",
    "build/src/rtl/top/top_pixel_in.sv",
    "build/src/rtl/top/top_pixel_out.sv",
    "build/src/rtl/top/top_plane_boundary.sv",
    "build/src/rtl/top/top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "map_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "map_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmr_tb",
    "files": [
      "build/src/tb/pixel_if.sv",
      "build/src/tb/map_if.sv",
      "build/src/tb/ring_if.sv",
      "build/src/tb/dmr_tb_pkg.sv",
      "build/src/tb/dmr_tb.sv"
    ],
    "inc": [
      "build/src/tb"
    ],
    "data": [
      "build/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=reset_core",
      "+test=reset_map",
      "+test=faults",
      "+test=underflow",
      "+test=ring",
      "+test=codes",
      "+test=credits",
      "+test=abort",
      "+test=wide",
      "+test=overrun"
    ],
    "defines": [
      "DMR_CASES=\"build/src/tests/cases/\""
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/model/dmr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dmr_plane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dmr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

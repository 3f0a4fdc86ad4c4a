{
  "top": "dmr_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/dmr_config_pkg.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/plane/dmr_plane.sv",
    "rtl/plane/plane_correct.sv",
    "rtl/plane/plane_lane.sv",
    "rtl/plane/plane_lane_decode.sv",
    "rtl/plane/plane_lane_fetch.sv",
    "rtl/plane/plane_lane_list.sv",
    "rtl/plane/plane_line_counter.sv",
    "rtl/plane/plane_pixel_pipe.sv",
    "rtl/plane/plane_port_regs.sv",
    "rtl/plane/plane_registers.sv",
    "rtl/plane/plane_writer_buffer.sv",
    "rtl/top/dmr_top.sv",
    "rtl/top/map_credits.sv",
    "rtl/top/map_fifo_read.sv",
    "rtl/top/map_fifo_write.sv",
    "rtl/top/map_ingress.sv",
    "rtl/top/map_parser.sv",
    "rtl/top/map_side_array.sv",
    "rtl/top/ring_handshake.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/top_config_access.sv",
    "rtl/top/top_line_sequencer.sv",
    "rtl/top/top_pixel_in.sv",
    "rtl/top/top_pixel_out.sv",
    "rtl/top/top_plane_boundary.sv",
    "rtl/top/top_registers.sv"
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
      "tb/pixel_if.sv",
      "tb/map_if.sv",
      "tb/ring_if.sv",
      "tb/dmr_tb_pkg.sv",
      "tb/dmr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dmr_model.py",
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

{
  "top": "narita_psw",
  "files": [
    "rtl/common/psw_pkg.sv",
    "rtl/common/psw_bist_collar.sv",
    "rtl/common/psw_bist_seq.sv",
    "rtl/common/psw_clock_gate.sv",
    "rtl/common/psw_clock_mux.sv",
    "rtl/common/psw_pipe_reg.sv",
    "rtl/common/psw_reset_pipe.sv",
    "rtl/common/psw_reset_sync.sv",
    "rtl/common/psw_sram_256x64.sv",
    "rtl/common/psw_sram_512x64.sv",
    "rtl/common/psw_sram_64x64.sv",
    "rtl/common/psw_sync.sv",
    "rtl/slice/psw_best_select.sv",
    "rtl/slice/psw_refine_ctrl.sv",
    "rtl/slice/psw_sad_array.sv",
    "rtl/slice/psw_sad_row.sv",
    "rtl/slice/psw_search_seq.sv",
    "rtl/slice/psw_slice.sv",
    "rtl/slice/psw_slice_bist.sv",
    "rtl/slice/psw_slice_ports.sv",
    "rtl/slice/psw_src_buffer.sv",
    "rtl/slice/psw_win_banks.sv",
    "rtl/top/narita_psw.sv",
    "rtl/top/psw_axi_rd.sv",
    "rtl/top/psw_band.sv",
    "rtl/top/psw_band_fill.sv",
    "rtl/top/psw_coarse_rank.sv",
    "rtl/top/psw_coarse_sad.sv",
    "rtl/top/psw_coarse_search.sv",
    "rtl/top/psw_dispatch.sv",
    "rtl/top/psw_reset_ctrl.sv",
    "rtl/top/psw_result_merge.sv",
    "rtl/top/psw_ring.sv",
    "rtl/top/psw_ring_core.sv",
    "rtl/top/psw_slice_port.sv",
    "rtl/top/psw_src_intake.sv",
    "rtl/top/psw_top_bist.sv",
    "rtl/top/psw_wb_station.sv",
    "rtl/top/psw_win_alloc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "narita_psw_tb",
    "files": [
      "model/psw_model_pkg.sv",
      "tb/psw_tb_pkg.sv",
      "tb/psw_axi_mem.sv",
      "tb/psw_ring_driver.sv",
      "tb/psw_scoreboard.sv",
      "tb/psw_src_driver.sv",
      "tb/narita_psw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=resets",
      "+test=handshake",
      "+test=frame_change",
      "+test=early_sof",
      "+test=backpressure",
      "+test=edges",
      "+test=search",
      "+test=test_mode",
      "+test=bist_fault"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/psw_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "psw_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_narita_psw.tcl",
    "sdc": [
      "constraints/narita_psw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

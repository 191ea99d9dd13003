{
  "top": "pnc",
  "files": [
    "build/r1_1/src/rtl/pnc.v",
    "build/r1_1/src/rtl/lane_rx.v",
    "build/r1_1/src/rtl/async_fifo.v",
    "build/r1_1/src/rtl/sweep_ctrl.v",
    "build/r1_1/src/rtl/sweep_timer.v",
    "build/r1_1/src/rtl/trace_buf.v",
    "build/r1_1/src/rtl/hilbert.v",
    "build/r1_1/src/rtl/cordic.v",
    "build/r1_1/src/rtl/phase_track.v",
    "build/r1_1/src/rtl/resid_gen.v",
    "build/r1_1/src/rtl/kernel_gen.v",
    "build/r1_1/src/rtl/mac_array.v",
    "build/r1_1/src/rtl/rotator.v",
    "build/r1_1/src/rtl/out_buf.v",
    "build/r1_1/src/rtl/reg_if.v",
    "build/r1_1/src/rtl/revision.v",
    "build/r1_1/src/rtl/pt_pipe.v",
    "build/r1_1/src/rtl/sram_256x48.v",
    "build/r1_1/src/rtl/sram_256x32.v",
    "build/r1_1/src/rtl/sram_2p_256x32.v",
    "build/r1_1/src/rtl/sram_512x32.v",
    "build/r1_1/src/rtl/sram_512x64.v",
    "build/r1_1/src/rtl/clock_gate.v",
    "build/r1_1/src/rtl/clock_mux.v",
    "build/r1_1/src/rtl/reset_sync.v",
    "build/r1_1/src/rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "lane_a_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "lane_b_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_b_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pnc_tb",
    "files": [
      "build/r1_1/src/model/pnc_model.sv",
      "build/r1_1/src/tb/pnc_signals.sv",
      "build/r1_1/src/tb/pnc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dr1_estimate",
      "+test=dr2_indices",
      "+test=dr3_core_reset",
      "+test=dr3_lane_reset",
      "+test=dr4_backpressure",
      "+test=dr5_triggers",
      "+test=dr6_clock_stop",
      "+test=dr9_nominal",
      "+test=sram_windows",
      "+test=lane_loss",
      "+test=passthrough"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r1_1/src/model/pnc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pnc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

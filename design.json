{
  "top": "pnc",
  "files": [
    "rtl/pnc.v",
    "rtl/lane_rx.v",
    "rtl/async_fifo.v",
    "rtl/sweep_ctrl.v",
    "rtl/sweep_timer.v",
    "rtl/trace_buf.v",
    "rtl/hilbert.v",
    "rtl/cordic.v",
    "rtl/phase_track.v",
    "rtl/resid_gen.v",
    "rtl/kernel_gen.v",
    "rtl/mac_array.v",
    "rtl/rotator.v",
    "rtl/out_buf.v",
    "rtl/reg_if.v",
    "rtl/revision.v",
    "rtl/pt_pipe.v",
    "rtl/sram_256x48.v",
    "rtl/sram_256x32.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sram_512x32.v",
    "rtl/sram_512x64.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v"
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
      "model/pnc_model.sv",
      "tb/pnc_signals.sv",
      "tb/pnc_tb.sv"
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
  "model": "model/pnc_model.sv",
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
  },
  "defines": {
    "PNC_GRADE": "115"
  }
}

{
  "top": "moira_duc",
  "files": [
    "rtl/common/duc_clock_gate.sv",
    "rtl/common/duc_reset_stage.sv",
    "rtl/common/duc_reset_sync.sv",
    "rtl/common/duc_sync.sv",
    "rtl/common/ring_frame.sv",
    "rtl/lane/duc_lane.sv",
    "rtl/lane/duc_sram_256x32.sv",
    "rtl/lane/equalizer.sv",
    "rtl/lane/exchange.sv",
    "rtl/lane/farrow.sv",
    "rtl/lane/farrow_component.sv",
    "rtl/lane/lane_ring_node.sv",
    "rtl/lane/mixer.sv",
    "rtl/lane/nco.sv",
    "rtl/top/dac_retime.sv",
    "rtl/top/duc_sram_512x64.sv",
    "rtl/top/gather.sv",
    "rtl/top/iq_ingress.sv",
    "rtl/top/moira_duc.sv",
    "rtl/top/playback_ctrl.sv",
    "rtl/top/resampler.sv",
    "rtl/top/seg_memory.sv",
    "rtl/top/segment_path.sv",
    "rtl/top/top_ring_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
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
    "top": "moira_duc_tb",
    "files": [
      "model/duc_model_pkg.sv",
      "model/duc_model.sv",
      "tb/moira_duc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst64",
      "+test=burst_frac",
      "+test=loop",
      "+test=hop",
      "+test=commit",
      "+test=ring +seed=7",
      "+test=prefill",
      "+test=gaps +seed=3",
      "+test=resets +seed=5",
      "+test=reset_sweep",
      "+test=after_reset"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/duc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "duc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/moira_duc/setup.tcl",
    "sdc": [
      "flow/constraints/moira_duc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_dac_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "pelotas_dse",
  "files": [
    "rtl/ahb_regs.v",
    "rtl/cdc.v",
    "rtl/cdc_handshake.v",
    "rtl/clock_gate.v",
    "rtl/closing.v",
    "rtl/corr_csa_tree.v",
    "rtl/corr_lane.v",
    "rtl/corr_peak.v",
    "rtl/corr_score.v",
    "rtl/corr_stream.v",
    "rtl/correlator.v",
    "rtl/frame_ctrl.v",
    "rtl/gain.v",
    "rtl/interp.v",
    "rtl/labeler.v",
    "rtl/pelotas_dse.v",
    "rtl/prefix_adder.v",
    "rtl/projection.v",
    "rtl/rdata_hold.v",
    "rtl/rec_out.v",
    "rtl/reset_sync.v",
    "rtl/resolver.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_2p_512x16.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sync_2ff.v",
    "rtl/threshold.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pelotas_dse_tb",
    "files": [
      "tb/pelotas_dse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wide",
      "+test=cases",
      "+test=backpressure",
      "+test=ahb",
      "+test=resets +hclk_ns=16.75",
      "+test=crossings +hclk_ns=16.75",
      "+test=seeds +seed=1",
      "+test=seeds +seed=2 +hclk_ns=16.75",
      "+test=seeds +seed=3 +hclk_ns=16.6",
      "+test=masters",
      "+test=powerup"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pelotas_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pelotas_dse.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
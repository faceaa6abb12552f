{
  "top": "damodar_acr_f64",
  "files": [
    "rtl/acr_sync.v",
    "rtl/acr_reset_sync.v",
    "rtl/acr_clock_gate.v",
    "rtl/acr_sram_1p_512x64.v",
    "rtl/acr_sram_2p_512x32.v",
    "rtl/acr_sram_2p_256x32.v",
    "rtl/acr_csr.v",
    "rtl/acr_ingress.v",
    "rtl/acr_flowtable.v",
    "rtl/acr_tracker.v",
    "rtl/acr_loopfilter.v",
    "rtl/acr_holdover.v",
    "rtl/acr_jbuf.v",
    "rtl/acr_playout.v",
    "rtl/damodar_acr.v",
    "rtl/damodar_acr_f64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.009,
      "target_ns": 9.009
    },
    {
      "port": "clk_csr",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acr_f64_tb",
    "files": [
      "model/acr_model.sv",
      "tb/acr_f64_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/floor_transits.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sequence",
      "+test=distance",
      "+test=floor",
      "+test=holdover",
      "+test=conflict",
      "+test=resync",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/damodar_acr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

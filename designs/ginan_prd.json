{
  "top": "ginan_prd",
  "files": [
    "rtl/common/ginan_pkg.sv",
    "rtl/common/prd_sync.sv",
    "rtl/common/prd_reset_sync.sv",
    "rtl/ihp/*.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "ginan_prd_tb",
    "files": [
      "tb/models/sg13g2_slgcp_1.v",
      "tb/ginan_prd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=idle +start_faults",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=collisions",
      "+test=list_full",
      "+test=backpressure",
      "+test=single_repetition",
      "+test=two_occasions",
      "+test=predecessor",
      "+test=errors +end_window",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ginan_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "ginan_antenna"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ginan_prd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_root_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

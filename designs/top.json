{
  "top": "trk_top",
  "files": [
    "rtl/lib/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.145,
      "target_ns": 8.145
    },
    {
      "port": "e5_clk",
      "period_ns": 16.29,
      "target_ns": 16.29
    },
    {
      "port": "e1_clk",
      "period_ns": 24.435,
      "target_ns": 24.435
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "e1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "e5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb_top",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=latency",
      "+test=burst",
      "+test=e5_first",
      "+test=fixing",
      "+test=datapath",
      "+test=fullscale",
      "+test=resets",
      "+test=apb",
      "+test=conflicts",
      "+test=workload",
      "+test=loops",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "trk_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

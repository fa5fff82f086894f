{
  "top": "trk_tile",
  "files": [
    "rtl/lib/bit_sync.sv",
    "rtl/lib/clk_gate.sv",
    "rtl/lib/clk_mux.sv",
    "rtl/lib/rst_sync.sv",
    "rtl/lib/sram_1p_512x64.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.145,
      "target_ns": 8.145
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trk_tb_top",
    "files": [
      "rtl/lib/sram_1p_256x64.sv",
      "rtl/lib/sram_2p_512x32.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "bench.dut.u_tile0",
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
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile_func.sdc"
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

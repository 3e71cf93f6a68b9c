{
  "top": "ondol_vce",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94354,
      "target_ns": 0.94354
    },
    {
      "port": "axi_clk",
      "period_ns": 1.88708,
      "target_ns": 1.88708
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ondol_vce_tb",
    "files": [
      "tb/ondol_vce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=ahead",
      "+test=shuffle",
      "+test=mismatch",
      "+test=reset_phases",
      "+test=status",
      "+test=resets",
      "+test=gap_banks",
      "+test=range_lines",
      "+test=axi_reset_k",
      "+test=fill_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ondol_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "ondol_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vce/config.mk",
    "sdc": [
      "constraints/ondol_vce.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tone",
    "claimed": 102
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

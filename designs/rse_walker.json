{
  "top": "rse_walker",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/walker/rse_walker_pkg.sv",
    "rtl/common/*",
    "rtl/mem/*",
    "rtl/walker/*"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rse_walker_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/rse_tb_case.sv",
      "tb/rse_tb_line_store.sv",
      "tb/rse_walker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +case=walker",
      "+test=small +case=small",
      "+test=small +case=medium",
      "+test=edges +case=edges",
      "+test=credit +case=small",
      "+test=reset +case=small +verilator+rand+reset+2 +verilator+seed+6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/walk.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rse_walker/settings.tcl",
    "sdc": [
      "constraints/rse_walker.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_visit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

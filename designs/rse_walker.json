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
      "build/bench/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/bench/tb/rse_tb_case.sv",
      "build/bench/tb/rse_tb_line_store.sv",
      "build/bench/tb/rse_walker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +case=walker",
      "+test=small +case=small",
      "+test=small +case=medium",
      "+test=edges +case=edges",
      "+test=credit +case=small",
      "+test=reset +case=small +verilator+rand+reset+2 +verilator+seed+6",
      "+test=fair +case=eco/cases/fair +ctx_limit=6",
      "+test=fair +case=eco/cases/fair +ctx_limit=16",
      "+test=fair +case=eco/cases/fair +ctx_limit=32",
      "+test=claims +case=medium",
      "+test=records +case=eco/cases/records",
      "+test=batches +case=eco/cases/batches +ctx_limit=15"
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

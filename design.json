{
  "top": "rse_tile",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/walker/rse_walker_pkg.sv",
    "rtl/common/*",
    "rtl/mem/*",
    "rtl/walker/*",
    "rtl/tile/*"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_tile_tb",
    "files": [
      "build/bench/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/bench/tb/rse_tb_case.sv",
      "build/bench/tb/rse_tb_line_store.sv",
      "build/bench/tb/rse_tb_axi_memory.sv",
      "build/bench/tb/rse_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=beats +case=medium",
      "+test=arstall +case=medium",
      "+test=backpressure +case=medium",
      "+test=edges +case=edges",
      "+test=idwrap +case=idwrap",
      "+test=regs +case=idwrap",
      "+test=rst +case=idwrap +verilator+rand+reset+2 +verilator+seed+3",
      "+test=hrst +case=idwrap +verilator+rand+reset+2 +verilator+seed+4",
      "+test=bothrst +case=idwrap +verilator+rand+reset+2 +verilator+seed+5",
      "+test=fair +case=eco/cases/fair +ctx_limit=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/walk.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "rse_walker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rse_tile/settings.tcl",
    "sdc": [
      "constraints/rse_tile.sdc"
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

{
  "top": "qdec",
  "files": [
    "rtl/qdec_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qdec_tb",
    "files": [
      "tb/qdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=horizon",
      "+test=flush",
      "+test=backpressure",
      "+test=pages",
      "+test=distance",
      "+test=clusters",
      "+test=resets",
      "+test=reset_sweep",
      "+test=stops",
      "+test=frame_read"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qdec_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128",
    "qdec_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/qdec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_round",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

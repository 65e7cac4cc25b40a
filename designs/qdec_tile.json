{
  "top": "qdec_tile",
  "files": [
    "rtl/qdec_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/tile/*.sv"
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
    "top": "qdec_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/qdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/qdec_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

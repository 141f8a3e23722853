{
  "top": "norwood_voq",
  "files": [
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "norwood_voq_tb",
    "files": [
      "model/voq_model_pkg.sv",
      "tb/voq_scoreboard_pkg.sv",
      "tb/norwood_voq_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=backpressure",
      "+test=config",
      "+test=fill",
      "+test=empty",
      "+test=closes",
      "+test=bursts",
      "+test=race",
      "+test=layouts",
      "+test=review",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/voq_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "voq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/norwood_voq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

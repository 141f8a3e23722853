{
  "top": "voq_slice",
  "files": [
    "rtl/lib/*.sv",
    "rtl/slice/*.sv"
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
    "sync": true
  },
  "bench": {
    "top": "norwood_voq_tb",
    "files": [
      "rtl/top/*.sv",
      "model/voq_model_pkg.sv",
      "tb/voq_scoreboard_pkg.sv",
      "tb/norwood_voq_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/voq_slice.func.sdc"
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

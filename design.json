{
  "top": "norwood_voq",
  "files": ["rtl/lib/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "norwood_voq_tb",
    "files": ["model/*.sv", "tb/*.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/*.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "voq_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/norwood_voq.func.sdc"]},
  "goal": {"figure": "bench_request_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "hj_gather",
  "files": ["rtl/hj_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "hclk", "period_ns": 1.875, "target_ns": 1.875}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "tb/hj_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "hj_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/hj_gather_func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

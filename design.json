{
  "top": "qm_slice",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/qm_ref_model.sv",
  "macros": ["fakeregfile_128x64", "qm_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/qm_slice/config.mk", "sdc": ["constraints/qm_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

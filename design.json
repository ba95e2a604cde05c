{
  "top": "csa",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_fabric", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": true}],
  "bench": {"top": "csa_tb", "files": [], "inc": [], "data": [], "seconds": 40, "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "model/csa_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

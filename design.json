{
  "top": "zce_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9416, "target_ns": 0.943},
    {"port": "lite_clk", "period_ns": 1.8832, "target_ns": 1.8832}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "zce_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/interface.rst",
  "model": "model/zce_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/zce_func.sdc", "constraints/zce_scan.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

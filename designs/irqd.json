{
  "top": "irqd",
  "files": [
    "rtl/irqd_pkg.sv",
    "rtl/irqd_slice_pkg.sv",
    "rtl/lib/irqd_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "main_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "fabric_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "main_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "irqd_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/irqd_model.py",
  "macros": ["fakeram7_2048x39", "fakeram7_256x32", "irqd_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/irqd/config.mk", "sdc": ["constraints/irqd.func.sdc"]},
  "goal": {"figure": "all_levels_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "irqd_slice",
  "files": [
    "rtl/irqd_pkg.sv",
    "rtl/irqd_slice_pkg.sv",
    "rtl/lib/irqd_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [{"port": "main_clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "main_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "irqd_slice_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/irqd_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/irqd_slice/config.mk", "sdc": ["constraints/irqd_slice.func.sdc"]},
  "goal": {"figure": "bench_updates_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

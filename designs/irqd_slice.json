{
  "top": "irqd_slice",
  "files": [
    "rtl/irqd_pkg.sv",
    "rtl/irqd_slice_pkg.sv",
    "rtl/lib/irqd_clock_gate.sv",
    "rtl/mem/irqd_sram_pending.sv",
    "rtl/mem/irqd_sram_mirror.sv",
    "rtl/mem/irqd_sram_summary.sv",
    "rtl/mem/irqd_sram_private.sv",
    "rtl/slice/irqd_slice.sv",
    "rtl/slice/irqd_slice_bist.sv",
    "rtl/slice/irqd_slice_core.sv",
    "rtl/slice/irqd_slice_issue.sv",
    "rtl/slice/irqd_slice_loop.sv",
    "rtl/slice/irqd_slice_notify.sv",
    "rtl/slice/irqd_slice_private.sv",
    "rtl/slice/irqd_slice_quarter.sv",
    "rtl/slice/irqd_slice_receive.sv",
    "rtl/slice/irqd_slice_round_robin.sv",
    "rtl/slice/irqd_slice_sweep.sv",
    "rtl/slice/irqd_slice_transmit.sv",
    "rtl/slice/irqd_slice_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "main_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "main_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "irqd_slice_tb",
    "files": [
      "tb/slice/irqd_slice_cluster.sv",
      "tb/slice/irqd_slice_scoreboard.sv",
      "tb/slice/irqd_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice/directed.hex",
      "tests/cases/slice/march.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=backlog",
      "+test=directed",
      "+test=merge",
      "+test=collide",
      "+test=credits",
      "+test=private",
      "+test=requeue",
      "+test=random +seed=1 +rounds=2",
      "+test=reset",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/irqd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/irqd_slice/config.mk",
    "sdc": [
      "constraints/irqd_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

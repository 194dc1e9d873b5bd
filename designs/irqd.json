{
  "top": "irqd",
  "files": [
    "rtl/irqd_pkg.sv",
    "rtl/irqd_slice_pkg.sv",
    "rtl/top/irqd_top_pkg.sv",
    "rtl/lib/irqd_async_fifo.sv",
    "rtl/lib/irqd_clock_gate.sv",
    "rtl/lib/irqd_handshake.sv",
    "rtl/lib/irqd_reset_sync.sv",
    "rtl/lib/irqd_sync.sv",
    "rtl/mem/irqd_sram_config.sv",
    "rtl/mem/irqd_sram_mirror.sv",
    "rtl/mem/irqd_sram_msi_table.sv",
    "rtl/mem/irqd_sram_pending.sv",
    "rtl/mem/irqd_sram_private.sv",
    "rtl/mem/irqd_sram_summary.sv",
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
    "rtl/slice/irqd_slice_update_queue.sv",
    "rtl/top/irqd.sv",
    "rtl/top/irqd_ahb_slave.sv",
    "rtl/top/irqd_bist.sv",
    "rtl/top/irqd_fanout.sv",
    "rtl/top/irqd_fanout_capture.sv",
    "rtl/top/irqd_init_sweep.sv",
    "rtl/top/irqd_line_sync.sv",
    "rtl/top/irqd_lookup.sv",
    "rtl/top/irqd_msg_skid.sv",
    "rtl/top/irqd_notify.sv",
    "rtl/top/irqd_register_engine.sv",
    "rtl/top/irqd_retarget.sv",
    "rtl/top/irqd_table_arbiter.sv",
    "rtl/top/irqd_translate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "main_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "main_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irqd_tb",
    "files": [
      "tb/top/irqd_tb_pkg.sv",
      "tb/top/irqd_tb_ahb_master.sv",
      "tb/top/irqd_tb_message_source.sv",
      "tb/top/irqd_tb_wired_driver.sv",
      "tb/top/irqd_tb_cluster.sv",
      "tb/top/irqd_tb_scoreboard.sv",
      "tb/top/irqd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=storm",
      "+test=retarget",
      "+test=config_race",
      "+test=wired",
      "+test=reset_alone",
      "+test=reset_sweep +seed=2 +reset=main:2,fabric:3,both:5",
      "+test=bist",
      "+test=bist_sweep",
      "+test=sustain",
      "+test=cores",
      "+test=faults +sram_fault0=u_config:181:9:1 +sram_fault1=u_config:200:9:1 +sram_fault2=u_config:200:3:1 +sram_fault3=u_msi_table0:181:9:0 +sram_fault4=u_slice3.u_pending:181:9:0 +sram_fault5=u_config:220:16:1 +sram_fault6=u_config:220:9:1 +sram_fault7=u_config:240:35:0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/irqd_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "irqd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/irqd/config.mk",
    "sdc": [
      "constraints/irqd.func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

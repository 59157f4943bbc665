{
  "top": "qsc_top",
  "files": [
    "rtl/qsc_pkg.sv",
    "rtl/qsc_clock_gate.sv",
    "rtl/qsc_sram_collar.sv",
    "rtl/qsc_bank.sv",
    "rtl/qsc_slice_input.sv",
    "rtl/qsc_issue.sv",
    "rtl/qsc_tag_init.sv",
    "rtl/qsc_epoch_scrubber.sv",
    "rtl/qsc_counter_pipeline.sv",
    "rtl/qsc_miss_handler.sv",
    "rtl/qsc_writeback_buffer.sv",
    "rtl/qsc_link_if.sv",
    "rtl/qsc_slice.sv",
    "rtl/qsc_sync.sv",
    "rtl/qsc_reset_sync.sv",
    "rtl/qsc_round_robin.sv",
    "rtl/qsc_fifo.sv",
    "rtl/qsc_skid_buffer.sv",
    "rtl/qsc_crossbar.sv",
    "rtl/qsc_return_path.sv",
    "rtl/qsc_link_unit.sv",
    "rtl/qsc_axi_regs.sv",
    "rtl/qsc_config_core.sv",
    "rtl/qsc_statistics.sv",
    "rtl/qsc_bist_controller.sv",
    "rtl/qsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qsc_tb",
    "files": [
      "tb/qsc_fault_pkg.sv",
      "model/qsc_ref_pkg.sv",
      "tb/qsc_tb_pkg.sv",
      "tb/qsc_scoreboard_pkg.sv",
      "tb/qsc_upd_port.sv",
      "tb/qsc_mem_ctrl.sv",
      "tb/qsc_axi_master.sv",
      "tb/qsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hits",
      "+test=workload",
      "+test=misses",
      "+test=ordering",
      "+test=credits",
      "+test=bist",
      "+test=resets",
      "+test=registers",
      "+test=epochs",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "qsc_slice"
  ],
  "flow": {
    "config": "flow/qsc_top/config.mk",
    "sdc": [
      "constraints/qsc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_updates_per_cycle",
    "claimed": null
  },
  "spec": "doc/specification.rst",
  "model": "model/qsc_ref_pkg.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
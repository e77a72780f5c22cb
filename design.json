{
  "top": "zce_top",
  "files": [
    "rtl/zce_append_intake.sv",
    "rtl/zce_bank_scheduler.sv",
    "rtl/zce_block_sequencer.sv",
    "rtl/zce_clock_gate.sv",
    "rtl/zce_clock_mux.sv",
    "rtl/zce_completion_queue.sv",
    "rtl/zce_config.sv",
    "rtl/zce_desc_parser.sv",
    "rtl/zce_drain.sv",
    "rtl/zce_egress_xbar.sv",
    "rtl/zce_extent_queue.sv",
    "rtl/zce_ingress_xbar.sv",
    "rtl/zce_link_ingress.sv",
    "rtl/zce_read_requester.sv",
    "rtl/zce_regs.sv",
    "rtl/zce_reset_sync.sv",
    "rtl/zce_slot_table.sv",
    "rtl/zce_sram_128x64.sv",
    "rtl/zce_sram_256x128.sv",
    "rtl/zce_sram_256x64.sv",
    "rtl/zce_staging_bank.sv",
    "rtl/zce_zone_serializer.sv",
    "rtl/zce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9416,
      "target_ns": 0.943
    },
    {
      "port": "lite_clk",
      "period_ns": 1.8832,
      "target_ns": 1.8832
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zce_tb",
    "files": [
      "tb/zce_tb_pkg.sv",
      "tb/zce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=same_zone",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=errors",
      "+test=backpressure",
      "+test=two_links",
      "+test=slow_zone",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/zce_func.sdc",
      "constraints/zce_scan.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

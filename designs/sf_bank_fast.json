{
  "top": "sf_bank",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_tag_ram.sv",
    "rtl/sf_pred_ram.sv",
    "rtl/sf_bank_lookup_queue.sv",
    "rtl/sf_bank_notice_queue.sv",
    "rtl/sf_bank_issue.sv",
    "rtl/sf_bank_way.sv",
    "rtl/sf_bank_write_buffer.sv",
    "rtl/sf_bank_predictor.sv",
    "rtl/sf_bank_victim.sv",
    "rtl/sf_bank_update.sv",
    "rtl/sf_bank_response.sv",
    "rtl/sf_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kythira_sf_tb",
    "files": [
      "rtl/sf_sync.sv",
      "rtl/sf_reset_sync.sv",
      "rtl/sf_top_ingress.sv",
      "rtl/sf_top_steer.sv",
      "rtl/sf_top_rsp_queue.sv",
      "rtl/sf_top_half_merge.sv",
      "rtl/sf_top_east_stage.sv",
      "rtl/sf_top_credit.sv",
      "rtl/sf_top_counters.sv",
      "rtl/sf_top_mesh_regs.sv",
      "rtl/sf_top_ahb.sv",
      "rtl/kythira_sf.sv",
      "tb/sf_ref_model.sv",
      "tb/sf_link_checker.sv",
      "tb/kythira_sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sameset",
      "+test=stride",
      "+test=backpressure",
      "+test=starve",
      "+test=parity",
      "+test=ahb",
      "+test=resets",
      "+test=ordering +sram_init=ones",
      "+test=aligned",
      "+test=entryrace"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/plan.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fast.mk",
    "sdc": [
      "constraints/sf_bank_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
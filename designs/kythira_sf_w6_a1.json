{
  "top": "kythira_sf",
  "files": [
    "build/a1/rtl/sf_pkg.sv",
    "build/a1/rtl/sf_sync.sv",
    "build/a1/rtl/sf_reset_sync.sv",
    "build/a1/rtl/sf_clock_gate.sv",
    "build/a1/rtl/sf_tag_ram.sv",
    "build/a1/rtl/sf_pred_ram.sv",
    "build/a1/rtl/sf_bank_lookup_queue.sv",
    "build/a1/rtl/sf_bank_notice_queue.sv",
    "build/a1/rtl/sf_bank_issue.sv",
    "build/a1/rtl/sf_bank_way.sv",
    "build/a1/rtl/sf_bank_write_buffer.sv",
    "build/a1/rtl/sf_bank_predictor.sv",
    "build/a1/rtl/sf_bank_victim.sv",
    "build/a1/rtl/sf_bank_update.sv",
    "build/a1/rtl/sf_bank_response.sv",
    "build/a1/rtl/sf_bank.sv",
    "build/a1/rtl/sf_top_ingress.sv",
    "build/a1/rtl/sf_top_steer.sv",
    "build/a1/rtl/sf_top_rsp_queue.sv",
    "build/a1/rtl/sf_top_half_merge.sv",
    "build/a1/rtl/sf_top_east_stage.sv",
    "build/a1/rtl/sf_top_credit.sv",
    "build/a1/rtl/sf_top_counters.sv",
    "build/a1/rtl/sf_top_mesh_regs.sv",
    "build/a1/rtl/sf_top_ahb.sv",
    "build/a1/rtl/kythira_sf.sv"
  ],
  "inc": [],
  "defines": {
    "SF_WAYS": "6"
  },
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kythira_sf_tb",
    "files": [
      "build/a1/tb/sf_ref_model.sv",
      "build/a1/tb/sf_link_checker.sv",
      "build/a1/tb/kythira_sf_tb.sv"
    ],
    "inc": [],
    "defines": {
      "SF_WAYS": "6"
    },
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
      "+test=freeze +then=entryrace"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "sf_bank",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/a1.mk",
    "sdc": [
      "constraints/kythira_sf.sdc"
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

{
  "top": "bcp_group",
  "files": [
    "rtl/bcp_pkg.sv",
    "rtl/bcp_store_ram.sv",
    "rtl/bcp_link_ram.sv",
    "rtl/bcp_clock_gate.sv",
    "rtl/bcp_sync.sv",
    "rtl/bcp_packer.sv",
    "rtl/bcp_ingress.sv",
    "rtl/bcp_desc.sv",
    "rtl/bcp_store.sv",
    "rtl/bcp_linker.sv",
    "rtl/bcp_credit.sv",
    "rtl/bcp_egress.sv",
    "rtl/bcp_gcfg.sv",
    "rtl/bcp_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bcp_group_tb",
    "files": [
      "model/bcp_ref_pkg.sv",
      "tb/bcp_group_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_row,two_row_frames",
      "+test=short_frames_lowest,short_frames_credits,short_frames_errors,short_frames,pool",
      "+test=grants",
      "+test=discards,discard_reads,discard_idle,discard_queued,discard_release",
      "+test=settings",
      "+test=base_share",
      "+test=link,bring_up_retry",
      "+test=depth,arbiter_blocked",
      "+test=rows,urgent_row,row_held",
      "+test=reset,core_reset_settings",
      "+test=random,discard_random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bcp_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bcp_group/config.mk",
    "sdc": [
      "constraints/bcp_group.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "bcp_top",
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
    "rtl/bcp_group.sv",
    "rtl/bcp_rtt.sv",
    "rtl/bcp_bus_stage.sv",
    "rtl/bcp_muldiv.sv",
    "rtl/bcp_ledger.sv",
    "rtl/bcp_regs.sv",
    "rtl/bcp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bcp_top_tb",
    "files": [
      "model/bcp_ref_pkg.sv",
      "tb/bcp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_row",
      "+test=max_frames",
      "+test=grants",
      "+test=drain",
      "+test=core_reset,core_reset_settings,short_core_reset",
      "+test=reg_reset",
      "+test=errors",
      "+test=link",
      "+test=limits",
      "+test=base_share",
      "+test=meets,assertions_reached,ledger_hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bcp_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "bcp_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bcp_top/config.mk",
    "sdc": [
      "constraints/bcp_top.sdc"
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

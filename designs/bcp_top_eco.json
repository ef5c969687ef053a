{
  "top": "bcp_top",
  "files": [
    "build/eco/src/rtl/bcp_pkg.sv",
    "build/eco/src/rtl/bcp_store_ram.sv",
    "build/eco/src/rtl/bcp_link_ram.sv",
    "build/eco/src/rtl/bcp_clock_gate.sv",
    "build/eco/src/rtl/bcp_sync.sv",
    "build/eco/src/rtl/bcp_packer.sv",
    "build/eco/src/rtl/bcp_ingress.sv",
    "build/eco/src/rtl/bcp_desc.sv",
    "build/eco/src/rtl/bcp_store.sv",
    "build/eco/src/rtl/bcp_linker.sv",
    "build/eco/src/rtl/bcp_credit.sv",
    "build/eco/src/rtl/bcp_egress.sv",
    "build/eco/src/rtl/bcp_gcfg.sv",
    "build/eco/src/rtl/bcp_group.sv",
    "build/eco/src/rtl/bcp_rtt.sv",
    "build/eco/src/rtl/bcp_bus_stage.sv",
    "build/eco/src/rtl/bcp_muldiv.sv",
    "build/eco/src/rtl/bcp_ledger.sv",
    "build/eco/src/rtl/bcp_regs.sv",
    "build/eco/src/rtl/bcp_top.sv"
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
      "build/eco/src/model/bcp_ref_pkg.sv",
      "build/eco/src/tb/bcp_top_tb.sv"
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
      "+test=core_reset",
      "+test=reg_reset",
      "+test=errors",
      "+test=link",
      "+test=limits",
      "+test=base_share",
      "+test=meets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/bcp_ref_pkg.sv",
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

{
  "top": "bcp_group",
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
    "build/eco/src/rtl/bcp_group.sv"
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
      "build/eco/src/model/bcp_ref_pkg.sv",
      "build/eco/src/tb/bcp_group_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_row",
      "+test=pool",
      "+test=grants",
      "+test=discards",
      "+test=settings",
      "+test=base_share",
      "+test=link",
      "+test=depth",
      "+test=rows",
      "+test=reset",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/bcp_ref_pkg.sv",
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

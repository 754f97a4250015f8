{
  "top": "stlb",
  "files": [
    "build/eco/src/rtl/stlb_pkg.sv",
    "build/eco/src/rtl/stlb_sync.sv",
    "build/eco/src/rtl/stlb_clock_gate.sv",
    "build/eco/src/rtl/stlb_sram_256x128.sv",
    "build/eco/src/rtl/stlb_sram_128x64.sv",
    "build/eco/src/rtl/stlb_port_queue.sv",
    "build/eco/src/rtl/stlb_arbiter.sv",
    "build/eco/src/rtl/stlb_way_check.sv",
    "build/eco/src/rtl/stlb_bank.sv",
    "build/eco/src/rtl/stlb_response.sv",
    "build/eco/src/rtl/stlb_mshr_file.sv",
    "build/eco/src/rtl/stlb_parked_loads.sv",
    "build/eco/src/rtl/stlb_walk_cache.sv",
    "build/eco/src/rtl/stlb_axi_read.sv",
    "build/eco/src/rtl/stlb_walker.sv",
    "build/eco/src/rtl/stlb_invalidate.sv",
    "build/eco/src/rtl/stlb_apb.sv",
    "build/eco/src/rtl/stlb_csr.sv",
    "build/eco/src/rtl/stlb_events.sv",
    "build/eco/src/rtl/stlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "stlb_tb",
    "files": [
      "build/eco/src/tb/stlb_ref_pkg.sv",
      "build/eco/src/tb/stlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss_merge",
      "+test=replay_order",
      "+test=flush",
      "+test=invalidate",
      "+test=parity",
      "+test=axi_errors",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/stlb_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/stlb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "stlb",
  "files": [
    "rtl/stlb_pkg.sv",
    "rtl/stlb_sync.sv",
    "rtl/stlb_clock_gate.sv",
    "rtl/stlb_sram_256x128.sv",
    "rtl/stlb_sram_128x64.sv",
    "rtl/stlb_port_queue.sv",
    "rtl/stlb_arbiter.sv",
    "rtl/stlb_way_check.sv",
    "rtl/stlb_bank.sv",
    "rtl/stlb_response.sv",
    "rtl/stlb_mshr_file.sv",
    "rtl/stlb_parked_loads.sv",
    "rtl/stlb_walk_cache.sv",
    "rtl/stlb_axi_read.sv",
    "rtl/stlb_walker.sv",
    "rtl/stlb_invalidate.sv",
    "rtl/stlb_apb.sv",
    "rtl/stlb_csr.sv",
    "rtl/stlb_events.sv",
    "rtl/stlb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "stlb_tb",
    "files": ["tb/stlb_ref_pkg.sv", "tb/stlb_tb.sv"],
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
  "model": "tb/stlb_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/stlb_func.sdc"]},
  "goal": {"figure": "bench_spread_lookups_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

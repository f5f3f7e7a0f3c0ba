{
  "top": "ore_top",
  "files": [
    "rtl/ore_pkg.sv",
    "rtl/ore_clock_gate.sv",
    "rtl/ore_sram_256x128.sv",
    "rtl/ore_sync.sv",
    "rtl/ore_reset_sync.sv",
    "rtl/ore_seq_alloc.sv",
    "rtl/ore_cmp_accept.sv",
    "rtl/ore_ready_table.sv",
    "rtl/ore_release_walk.sv",
    "rtl/ore_bank.sv",
    "rtl/ore_frag_pool.sv",
    "rtl/ore_slice.sv",
    "rtl/ore_cmp_port.sv",
    "rtl/ore_cmp_xbar.sv",
    "rtl/ore_rel_arb.sv",
    "rtl/ore_seq_route.sv",
    "rtl/ore_apb_regs.sv",
    "rtl/ore_core_regs.sv",
    "rtl/ore_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ore_top_tb",
    "files": ["model/ore_ref_model.sv", "tb/ore_top_tb.sv"],
    "inc": ["tb"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=latency,apb_reset",
      "+test=order",
      "+test=stall",
      "+test=pool",
      "+test=protocol",
      "+test=core_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers,core_reset +clk_period_ns=1.25"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ore_ref_model.sv",
  "macros": ["fakeram_256x128", "ore_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/ore_top.func.sdc"]},
  "goal": {"figure": "bench_releases_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Compiler-Assisted, Selective Out-Of-Order Commit, section 3"]}
}

{
  "top": "ore_slice",
  "files": [
    "rtl/ore_pkg.sv",
    "rtl/ore_clock_gate.sv",
    "rtl/ore_sram_256x128.sv",
    "rtl/ore_seq_alloc.sv",
    "rtl/ore_cmp_accept.sv",
    "rtl/ore_ready_table.sv",
    "rtl/ore_release_walk.sv",
    "rtl/ore_bank.sv",
    "rtl/ore_frag_pool.sv",
    "rtl/ore_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_reset", "active": "high", "sync": true},
  "bench": {
    "top": "ore_top_tb",
    "files": [
      "rtl/ore_sync.sv",
      "rtl/ore_reset_sync.sv",
      "rtl/ore_cmp_port.sv",
      "rtl/ore_cmp_xbar.sv",
      "rtl/ore_rel_arb.sv",
      "rtl/ore_seq_route.sv",
      "rtl/ore_apb_regs.sv",
      "rtl/ore_core_regs.sv",
      "rtl/ore_top.sv",
      "model/ore_ref_model.sv",
      "tb/ore_top_tb.sv"
    ],
    "inc": ["tb"],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus",
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=stall",
      "+test=pool",
      "+test=protocol",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ore_ref_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/ore_slice.func.sdc"]},
  "goal": {"figure": "bench_releases_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Compiler-Assisted, Selective Out-Of-Order Commit, section 3"]}
}

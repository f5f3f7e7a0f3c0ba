// ============================================================================
// ore_top_tb.f    Sources of the top-level testbench
// ============================================================================
rtl/ore_pkg.sv
rtl/ore_clock_gate.sv
rtl/ore_sram_256x128.sv
rtl/ore_sync.sv
rtl/ore_reset_sync.sv
rtl/ore_seq_alloc.sv
rtl/ore_cmp_accept.sv
rtl/ore_ready_table.sv
rtl/ore_release_walk.sv
rtl/ore_bank.sv
rtl/ore_frag_pool.sv
rtl/ore_slice.sv
rtl/ore_cmp_port.sv
rtl/ore_cmp_xbar.sv
rtl/ore_rel_arb.sv
rtl/ore_seq_route.sv
rtl/ore_apb_regs.sv
rtl/ore_core_regs.sv
rtl/ore_top.sv
tb/models/fakeram_256x128.v
model/ore_ref_model.sv
tb/ore_top_tb.sv

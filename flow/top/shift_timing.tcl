# ============================================================================
# shift_timing.tcl    Final layout timed in scan shift mode
# ============================================================================

source $::env(FLOW_DIR)/top/open.tcl
load_stage final
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef

check_constrained_top $results/final_shift.check_setup.rpt
timing_summary final_shift

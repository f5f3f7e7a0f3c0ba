# ============================================================================
# global_route.tcl    Global routes and repair on their parasitics
# ============================================================================

source $::env(FLOW_DIR)/top/open.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)
hold_repair_cells [get_lib_cells $hold_cells]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

file delete $results/7_groute.congestion.rpt
global_route -congestion_report_file $results/7_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
puts "before repair: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental

# The routes put the clock wires where the tree's own estimate did not, so
# the column trees are evened out again before the data paths are repaired.
even_clock_trees $clock_max_skew $clock_max_slew
repair_design_held_ports
repair_timing -setup
repair_missed_hold $hold_margin
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

check_placement -verbose
check_supplies
check_constrained_top $results/7_groute.check_setup.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Edges over the adjusted capacity at the last route
set overflow 0
if {[file exists $results/7_groute.congestion.rpt]} {
    set channel [open $results/7_groute.congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
}

file delete $results/7_groute.clock.rpt
clock_figures clk $results/7_groute.clock.rpt
timing_summary 7_groute [dict create overflow_edges $overflow]

save_stage 7_groute
write_guides $results/7_groute.guide

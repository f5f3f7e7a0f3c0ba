# ============================================================================
# detail_route.tcl    Detailed routing on the global routes
# ============================================================================

source $::env(FLOW_DIR)/top/open.tcl
load_stage 7_groute
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -output_drc $results/8_route.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -or_seed $route_seed -verbose 1
lassign [route_faults] violations opens
puts "route: $violations violations, $opens wiring faults"

# ----------------------------------------------------------------------------
# Figures on extracted wires
# ----------------------------------------------------------------------------

extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing
file delete $results/8_route.clock.rpt
clock_figures clk $results/8_route.clock.rpt
timing_summary 8_route [dict create drc $violations wiring $opens]

save_stage 8_route

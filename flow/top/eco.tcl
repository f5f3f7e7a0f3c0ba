# ============================================================================
# eco.tcl    Repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/top/open.tcl
load_stage 8_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)
hold_repair_cells [get_lib_cells $hold_cells]
extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# What the routed layout misses
# ----------------------------------------------------------------------------

extract_for_timing
set misses {}
foreach corner {slow fast} {
    if {[worst_slack -max -scene $corner] < 0} {
        lappend misses "setup at $corner [format %.1f [worst_slack -max -scene $corner]] ps"
    }
    if {[worst_slack -min -scene $corner] < $eco_hold_margin} {
        lappend misses "hold at $corner [format %.1f [worst_slack -min -scene $corner]] ps"
    }
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::max_fanout_violation_count]}]
if {$limits} {
    lappend misses "$limits slew, capacitance or fanout violations"
}

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------

if {![llength $misses]} {
    puts "eco: nothing to do, the routed layout meets setup, hold and the limits"
    set rounds 0
} else {
    puts "eco: repairing [join $misses {, }]"
    repair_on_routes $route_seed $min_routing_layer $max_routing_layer $eco_hold_margin
    set rounds 1
}
lassign [route_faults] violations opens
puts "route: $violations violations, $opens wiring faults"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

extract_for_timing
file delete $results/9_eco.clock.rpt
clock_figures clk $results/9_eco.clock.rpt
timing_summary 9_eco [dict create drc $violations wiring $opens repaired $rounds]

save_stage 9_eco

# ============================================================================
# route_global.tcl    Global routing and repair on its wires
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $::env(DONT_USE)
hold_repair_cells [get_lib_cells $hold_cells]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router refuses a route that needs more
# tracks than a place has. Places over the capacity left after the layer
# adjustment are listed in the congestion report, and counted below.
global_route -congestion_iterations 100 -congestion_report_file $results/7_groute.congestion.rpt

estimate_parasitics -global_routing
report_stage 7_groute_before_repair $macro_halo

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold cells are weak, and those on the SRAM inputs stand at the channel
# mouths, outside the fences, so their wires up the channel break the slew
# limit (160 in the first build with channel spares), which the router then
# takes around and the ECO stage mends. They are mended here instead.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/7_groute.congestion.rpt

# ----------------------------------------------------------------------------
# Checks and figures
# ----------------------------------------------------------------------------

puts "macros: [check_macros]"
check_supplies
check_constrained $results/7_groute.check_setup.rpt

set channel [open $results/7_groute.congestion.rpt]
set text [read $channel]
close $channel
set crowded [regexp -all -line {^violation type} $text]
set excess 0
foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr excess $count
}

estimate_parasitics -global_routing
set figures [report_stage 7_groute $macro_halo [dict create crowded_places $crowded excess_tracks $excess]]
foreach scene [scene_names] {
    report_checks -scene $scene -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
        -fields {fanout cap slew} > $results/7_groute.$scene.setup.rpt
    report_checks -scene $scene -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
        -fields {fanout cap slew} > $results/7_groute.$scene.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/7_groute.limits.rpt

save_stage 7_groute
write_guides $results/7_groute.guide

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------

# Detailed routing starts only from a route that fits the tracks and from
# timing near closure, since its run time is lost on a layout that must
# change anyway.
set misses {}
foreach scene [scene_names] {
    if {[dict get $figures $scene setup_worst_ps] < -$route_gate_setup} {
        lappend misses "setup at $scene misses by [dict get $figures $scene setup_worst_ps] ps"
    }
    if {[dict get $figures $scene hold_worst_ps] < -$route_gate_hold} {
        lappend misses "hold at $scene misses by [dict get $figures $scene hold_worst_ps] ps"
    }
}
if {[llength $misses]} {
    error "global route not ready for detailed routing: [join $misses {; }]"
}

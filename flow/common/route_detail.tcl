# ============================================================================
# route_detail.tcl    Detailed routing, fill and routed timing
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
load_stage 7_groute
read_guides $results/7_groute.guide
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -output_drc $results/8_route.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row is filled, as the layout checks expect. The router is done, and
# the decaps' first metal stays inside their outlines, clear of its wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

puts "macros: [check_macros]"
check_supplies
set antennas [check_antennas -report_file $results/8_route.antenna.rpt]
set channel [open $results/8_route.drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations: $violations, antenna violations: $antennas"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 8_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_to_timer $results/8_route.spef
set figures [report_stage 8_route $macro_halo [dict create router_violations $violations antenna_violations $antennas]]
foreach scene [scene_names] {
    report_checks -scene $scene -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
        -fields {fanout cap slew} > $results/8_route.$scene.setup.rpt
    report_checks -scene $scene -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
        -fields {fanout cap slew} > $results/8_route.$scene.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/8_route.limits.rpt

if {$violations} {
    error "$violations router violations remain, see $results/8_route.drc.rpt"
}

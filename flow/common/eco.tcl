# ============================================================================
# eco.tcl    Timing ECO on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
load_stage 8_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)
hold_repair_cells [get_lib_cells $hold_cells]

# ----------------------------------------------------------------------------
# What is left to mend
# ----------------------------------------------------------------------------

# The routed stage's own extraction is read, since extracting here would
# drop the router's patches from the nets that the ECO leaves alone.
read_spef_scenes $results/8_route.spef
report_stage 9_eco_before $macro_halo

proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    regexp -all -line {VIOLATED} $text
}

# Flat timing at the top reads hold inside a block a few picoseconds worse
# than the block alone, so the ECO also takes on ends that meet hold by
# less than its margin.
set misses {}
foreach scene [scene_names] {
    if {[worst_slack -max -scene $scene] < $eco_setup_margin} {
        lappend misses "setup at $scene"
    }
    if {[worst_slack -min -scene $scene] < $eco_hold_margin} {
        lappend misses "hold at $scene"
    }
}
set limits [limit_violations]
if {$limits} {
    lappend misses "$limits slew, load or fanout limits"
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Pins of every signal net before the repair, so that the nets whose cells
# changed or moved get their wires taken off and routed again.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

set violations 0
if {![llength $misses]} {
    puts "ECO: every corner meets setup and hold with margin and the limits on routed wires, nothing to repair"
    set touched 0
} else {
    puts "ECO: repairing [join $misses {, }]"
    set before [net_pins]
    remove_fillers
    global_route -start_incremental
    if {$limits} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    # A delay cell can land far from its load (R11: one drove an SRAM data
    # pin at 410 ps against the limit of 320), so the limits are repaired
    # again after the hold repair.
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    detailed_placement
    check_placement -verbose

    set block [ord::get_db_block]
    set after [net_pins]
    set touched 0
    dict for {name places} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "ECO: $touched nets to route again"
    global_route -end_incremental

    # The router can stop with a few violations left, and a further call goes
    # on from its wires (R11: one short left after the first call).
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $results/9_eco.drc.rpt \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
        set channel [open $results/9_eco.drc.rpt]
        set violations [regexp -all -line {^violation type} [read $channel]]
        close $channel
        puts "ECO: routing call $call left $violations violations"
        if {!$violations} break
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Checks and figures
# ----------------------------------------------------------------------------

puts "macros: [check_macros]"
check_supplies
set antennas [check_antennas -report_file $results/9_eco.antenna.rpt]

save_stage 9_eco

if {$touched} {
    extract_to_timer $results/9_eco.spef
}
report_stage 9_eco $macro_halo [dict create eco_nets $touched router_violations $violations antenna_violations $antennas \
    limit_violations [limit_violations]]
foreach scene [scene_names] {
    report_checks -scene $scene -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
        -fields {fanout cap slew} > $results/9_eco.$scene.setup.rpt
    report_checks -scene $scene -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
        -fields {fanout cap slew} > $results/9_eco.$scene.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/9_eco.limits.rpt

if {$violations} {
    error "$violations router violations remain after the ECO, see $results/9_eco.drc.rpt"
}

# ============================================================================
# place_detail.tcl    Repair, legal placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
load_stage 4_global
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port must meet a buffer before any logic. buffer_ports
# leaves out the inputs under case analysis, scan enable among them, so
# those get theirs one by one.
if {[info exists port_buffers] && $port_buffers} {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set name [regsub -all {[][]} [$bterm getName] _]
        insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
            -buffer_name ${name}_port_buffer -net_name ${name}_port
        puts "port buffer on [$bterm getName]"
    }
}

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Spare groups stay where they were made legal, so later legalizing moves
# only the repairs around them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

puts "macros: [check_macros]"
check_supplies
check_constrained $results/5_placed.check_setup.rpt

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full -digits 1 \
    -fields {fanout cap slew} > $results/5_placed.paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -digits 1 > $results/5_placed.hold.rpt

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

# Worst paths by register pair with their logic depth, for the RTL owners.
set lines {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    lappend lines [list [get_property $path slack] [format "%8.1f  %3d  %s  ->  %s" [get_property $path slack] \
        [expr {max(0, [llength $cells] - 2)}] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]]
}
set lines [lmap line [lrange [lsort -real -index 0 $lines] 0 39] {lindex $line 1}]
set channel [open $results/5_placed.worst.rpt w]
puts $channel "   slack  levels  start  ->  end"
puts $channel [join $lines \n]
close $channel

# ----------------------------------------------------------------------------
# Utilization: cells and taps over the core less macros and halos
# ----------------------------------------------------------------------------

set area [area_figures $macro_halo]

set summary [format {{"design": "%s", "stage": "placed", "worst_slack_ps": %.1f, "wns_ps": %.1f, "tns_ps": %.1f, "hold_ps": %.1f, "cells": %d, "cell_area_um2": %.1f, "core_um2": %.1f, "blocked_um2": %.1f, "utilization": %.4f}} \
    $::env(DESIGN) $wns [expr {min(0.0, $wns)}] $tns $hold [dict get $area cells] [dict get $area cell_area_um2] \
    [dict get $area core_um2] [dict get $area blocked_um2] [dict get $area utilization]]
set channel [open $results/5_placed.metrics.json w]
puts $channel $summary
close $channel
puts $summary

save_stage 5_placed
write_verilog $results/5_placed.v

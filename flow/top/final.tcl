# ============================================================================
# final.tcl    Fillers, final database, parasitics and figures
# ============================================================================

source $::env(FLOW_DIR)/top/open.tcl
source $::env(FLOW_DIR)/common/area.tcl
load_stage 9_eco
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fillers and checks
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
puts "macros: [check_macros]"
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/final.grid_$net.rpt
}

drt::check_drc -output_file $results/final.drc.rpt
set channel [open $results/final.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set opens [wiring_opens]
puts "route: $markers markers, $opens wiring faults"

# ----------------------------------------------------------------------------
# Database, netlist and parasitics
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog -remove_cells [concat $tap_cell $filler_cells] $results/final.v

extract_parasitics
write_spef $results/final.spef
read_spef $results/final.spef

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------

set area_figures [dict merge [area_figures $macro_halo] [dict create drc $markers wiring $opens]]

# ----------------------------------------------------------------------------
# Static drop at the bumps, as the flow sees it
# ----------------------------------------------------------------------------

# M8 and M9 have no resistance in the platform's values, so the analysis
# would stop. They take the extraction rules' values here. The slices draw
# the power of their own sign-off run where it is known, else nothing.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
if {$::env(SLICE_POWER_MW) eq ""} {
    puts "drop: the slices draw no power here, since their own sign-off run is missing"
} else {
    puts "drop: each slice draws $::env(SLICE_POWER_MW) mW"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_POWER_MW) / 1000.0}] -corner slow
        }
    }
}
set drops [dict create]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $::env(BUMPS_STEM)_$net.vsrc \
        -voltage_file $results/final.ir_$net.csv
    set channel [open $results/final.ir_$net.csv]
    set worst 0.0
    foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
        set volts [lindex [split $line ,] end]
        set worst [expr {max($worst, $net eq "VDD" ? $supply_volts - $volts : $volts)}]
    }
    close $channel
    dict set drops ir_[string tolower $net]_pct [format %.3f [expr {100.0 * $worst / $supply_volts}]]
}

# ----------------------------------------------------------------------------
# Timing and clock figures
# ----------------------------------------------------------------------------

file delete $results/final.clock.rpt $results/final.pclk.rpt
clock_figures clk $results/final.clock.rpt
clock_figures pclk $results/final.pclk.rpt
timing_summary final [dict merge $area_figures $drops]
report_min_period $results/final.period.rpt


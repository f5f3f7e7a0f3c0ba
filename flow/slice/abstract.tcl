# ============================================================================
# abstract.tcl    Slice abstract: LEF and one Liberty corner
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

# The placed stage gives an early abstract for the top, the final stage the
# one that is handed off, with parasitics from the routed wires.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "5_placed"}]
set routed [expr {$stage ne "5_placed"}]
load_stage $stage
set corner $::env(CORNER)

# The views must not count the port's driving cell into every arc, so they
# are written from a copy of the constraints without it. The case analysis
# on scan_en goes too, so that one view carries the scan arcs for both modes.
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
regsub -all -line {^\s*set_case_analysis\s.*$} $text "" text
# The copy reads the grade file beside the original.
regsub -all {\[info script\]} $text [list $::env(SDC_FILE)] text
set sdc $results/abstract_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

if {$routed} {
    set ::clock_tree_built 1
}
read_constraints $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

file mkdir $results/views
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/views/ore_slice_$corner.spef
    read_spef $results/views/ore_slice_$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ore_slice_$corner -cell_name ore_slice $results/views/ore_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/ore_slice.lef
}

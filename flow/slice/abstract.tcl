# ============================================================================
# abstract.tcl    Slice abstract: LEF and one Liberty corner
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
load_stage 5_placed

set corner $::env(CORNER)

# The views must not count the port's driving cell into every arc, so they
# are written from a copy of the constraints without it. The case analysis
# on scan_en goes too, so that one view carries the scan arcs for both modes.
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
regsub -all -line {^\s*set_case_analysis\s.*$} $text "" text
set sdc $results/abstract_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

read_constraints $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $results/views
write_timing_model -library_name ore_slice_$corner -cell_name ore_slice $results/views/ore_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/ore_slice.lef
}

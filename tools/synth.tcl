# ============================================================================
# synth.tcl    Synthesis of one level to a flat netlist
# ============================================================================

set top    $env(DESIGN)
set out    $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library fixes the units and gives the flops their threshold, so
# the cell libraries come in the order of FLOW_VT and the macros come last.
foreach lib [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, so every flop must map to a DFFHQN cell.
set_dont_use $env(DONT_USE)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and stored polarity, so that the equivalence
# proof and sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set options [list -top $top]
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach blackbox $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $blackbox
}
read_rtl {*}$options {*}$env(RTL_FILES)

read_sdc -read_dir [file dirname $env(SDC_PROCS)] $env(SDC_FILE)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

report_results               > $out/results.rpt
report_cell_usage            > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record          $out/registers.tsv
write_netlist                  $env(SYNTH_NETLIST)

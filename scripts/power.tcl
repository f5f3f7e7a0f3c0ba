# ============================================================================
# power.tcl    Standard-cell power of one level from simulated activity
# ============================================================================

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

set_thread_count $::env(CHECK_THREADS)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
puts "POWER clk_period [get_property [get_clocks clk] period]"

if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "POWER parasitics extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "POWER parasitics estimated"
}

# ----------------------------------------------------------------------------
# One report per activity file
# ----------------------------------------------------------------------------

# Each entry is a run name, a scope and a SAIF file. The file holds every
# pin of the level's cells, so each read replaces all of the last one.
foreach {run scope saif} $::env(ACTIVITY) {
    with_output_to_variable read_text { read_saif -scope $scope $saif }
    if {![regexp {Annotated (\d+) pin} $read_text -> annotated]} {
        error "read_saif of $saif gave no count: $read_text"
    }
    with_output_to_variable power { report_power -format json -digits 6 }
    puts "POWER $run $scope annotated $annotated [string map {"\n" " "} $power]"
}
puts "POWER DONE"

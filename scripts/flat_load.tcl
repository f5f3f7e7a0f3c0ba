# ============================================================================
# flat_load.tcl    Top and slice netlists linked flat with parasitics
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set_thread_count $::env(CHECK_THREADS)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ore_top

set slices [get_cells -filter "ref_name == ore_slice" *]
if {[llength $slices] != 8} {
    error "the top holds [llength $slices] slices, not 8"
}
puts "FLAT slices [llength $slices]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each copy of the slice takes the slice's own extraction under its instance.
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach slice $::slices {
        read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
}

read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The clock tree is built, so the port budgets of the constraints count from
# the propagated arrival at the registers of both levels.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SRAM has a typical view only, so its delays and checks take 10% both
# ways, as at the slice's own level.
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram] == 0} {
    error "no Liberty cell fakeram_256x128"
}
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late  1.10 $sram
set_timing_derate -cell_check -early 1.10 $sram
set_timing_derate -cell_check -late  1.10 $sram

# Loads set by the constraints after the parasitics are timed wrongly until
# the parasitics are read again.
read_parasitics

# An output that drives nothing, such as an unused adder output or a spare
# gate's, has no wire to extract. Only drivers with loads count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set loaded 0
set unannotated 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set unannotated [expr {$partial eq ""}]
        continue
    }
    set pins [get_pins -quiet [string trim $line]]
    if {!$unannotated || [llength $pins] != 1} continue
    set net [get_nets -quiet -of_objects $pins]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
    } else {
        incr unloaded
    }
}
puts "FLAT annotation Found $loaded unannotated drivers with loads, $unloaded without"
puts "FLAT nets [llength [get_nets -hierarchical *]]"

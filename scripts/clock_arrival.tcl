# ============================================================================
# clock_arrival.tcl    Clock arrival at every register from the clk pin
# ============================================================================

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

if {$::env(LEVEL) eq "flat"} {
    source [file join [file dirname [info script]] flat_load.tcl]
} else {
    set_thread_count $::env(CHECK_THREADS)
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_db $::env(DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    if {$::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Registers and SRAMs clocked by clk. The slices of the top level are timed
# inside their own level and in the flat run, not here.
set sinks {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
    if {$::env(LEVEL) eq "top" && [get_property [get_property $pin instance] ref_name] eq "ore_slice"} continue
    lappend sinks $pin
}
puts "CLOCK sinks [llength $sinks]"

# A clock pin on the port's own net means no tree was built there.
set root 0
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "is_register_clock == 1"] {
    incr root
}
puts "CLOCK root_sinks $root"

# ----------------------------------------------------------------------------
# Arrivals, from the arrival at the clk port, which holds the driver's delay
# ----------------------------------------------------------------------------

set origin [get_property [get_ports clk] arrival_max_rise]
puts "CLOCK origin_ps $origin"
set out [open $::env(OUT) w]
puts $out "# level $::env(LEVEL), clk rising edge, late and early arrival in ps from the clk port, kind of sink"
foreach pin $sinks {
    set late  [format %.2f [expr {[get_property $pin arrival_max_rise] - $origin}]]
    set early [format %.2f [expr {[get_property $pin arrival_min_rise] - $origin}]]
    set cell  [get_property [get_property $pin instance] ref_name]
    set kind  [expr {[regexp {_ASAP7_75t_(R|L|SL)$} $cell] ? "register" : "macro"}]
    puts $out "[get_full_name $pin]\t$late\t$early\t$kind"
}
close $out
puts "CLOCK DONE"

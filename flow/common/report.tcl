# ============================================================================
# report.tcl    Stage figures for timing, clock tree and area
# ============================================================================

source $::env(FLOW_DIR)/common/area.tcl

proc scene_names {} {
    lmap scene [sta::scenes] {$scene name}
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction reaches the timer only through a SPEF file, which every scene
# reads for itself. Extraction also drops the router's patches from the
# database, so a stage saves its database first.
proc extract_to_timer {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef_scenes $spef
}

proc read_spef_scenes {spef} {
    foreach scene [scene_names] {
        read_spef -corner $scene $spef
    }
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Rising-edge arrival at a clock pin as {early late}, derates included, or
# nothing where the clock does not reach it.
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Latency figures of a set of clock pins at one scene: earliest, latest,
# mean of the midpoints and spread of the midpoints.
proc latency_figures {pins scene} {
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $scene]
        if {![llength $arrival]} continue
        lassign $arrival first last
        lappend early $first
        lappend late $last
        lappend middle [expr {($first + $last) / 2.0}]
    }
    if {![llength $middle]} {
        return {}
    }
    set low  [tcl::mathfunc::min {*}$middle]
    set high [tcl::mathfunc::max {*}$middle]
    dict create count [llength $middle] \
        min [tcl::mathfunc::min {*}$early] max [tcl::mathfunc::max {*}$late] \
        mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] spread [expr {$high - $low}]
}

# Register clock pins apart from macros and clock gates, and macro clock pins.
proc clock_sinks {} {
    set block [ord::get_db_block]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $pin
        } elseif {![regexp {^ICG} [[$inst getMaster] getName]]} {
            lappend registers $pin
        }
    }
    list $registers $macros
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------

# Timing of every scene, the clock tree where one is built, the area and
# any figures given in extra, written to STAGE.metrics.json and printed.
proc report_stage {stage {halo_um 0} {extra {}}} {
    set figures [dict merge [dict create design $::env(DESIGN) stage $stage] $extra]
    foreach scene [scene_names] {
        dict set figures $scene setup_wns_ps [format %.1f [expr {min(0.0, [worst_slack -max -scene $scene])}]]
        dict set figures $scene setup_worst_ps [format %.1f [worst_slack -max -scene $scene]]
        dict set figures $scene setup_tns_ps [format %.1f [total_negative_slack -max -scene $scene]]
        dict set figures $scene hold_worst_ps [format %.1f [worst_slack -min -scene $scene]]
        dict set figures $scene hold_tns_ps [format %.1f [total_negative_slack -min -scene $scene]]
    }
    if {[llength [get_clocks -quiet *]] && [get_property [lindex [all_clocks] 0] is_propagated]} {
        lassign [clock_sinks] registers macros
        foreach scene [scene_names] {
            foreach {kind pins} [list registers $registers macros $macros] {
                dict for {name value} [latency_figures $pins $scene] {
                    dict set figures $scene latency_$kind $name [expr {$name eq "count" ? $value : [format %.1f $value]}]
                }
            }
        }
    }
    set figures [dict merge $figures [area_figures $halo_um]]

    set channel [open $::results/$stage.metrics.json w]
    puts $channel [json_text $figures]
    close $channel
    puts "$stage figures: [json_text $figures]"
    return $figures
}

proc json_text {value} {
    if {[string is double -strict $value]} {
        return $value
    }
    if {[llength $value] > 1 && [llength $value] % 2 == 0 && ![catch {dict size $value}]} {
        set items {}
        dict for {name item} $value {
            lappend items "\"$name\": [json_text $item]"
        }
        return "\{[join $items {, }]\}"
    }
    return "\"$value\""
}

# ============================================================================
# open.tcl    Top back-end session at the slow and fast corners
# ============================================================================

# The make file hands the shared opener no Liberty, because the corners must
# be named before the first library is read.
source $::env(FLOW_DIR)/common/open.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

source $::env(PLAN)

# ----------------------------------------------------------------------------
# Constraint gaps
# ----------------------------------------------------------------------------

# As the shared check, but listed input bits without any load may stand
# unconstrained once the tree is built and the delays follow its mean.
proc check_constrained_top {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set gaps {}
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [regexp {^(Warning: There are \d+ unconstrained endpoints|\[INFO )} $name]} continue
        set port [[ord::get_db_block] findBTerm $name]
        set listed 0
        foreach pattern $::unread_inputs {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {$listed && $port ne "NULL" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} continue
        lappend gaps $name
    }
    if {[llength $gaps]} {
        error "constraint gaps, see $report: [lrange $gaps 0 4]"
    }
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Early and late arrival of a clock's rising edge at a pin in one corner.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    set pattern [string map [list CLOCK $clock] {\(CLOCK \^\) r ([-0-9.]+):([-0-9.]+)}]
    if {![regexp $pattern $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] in corner $corner"
    }
    list $early $late
}

# Clock tree delay inside the slice behind its clock pin, from the table of
# its Liberty view at the slew that the pin sees in that corner.
proc slice_tree_latency {pin corner kind} {
    set key [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
    set view [lsearch -inline -glob $::env($key) *ore_slice_*.lib]
    if {![info exists ::liberty_text($view)]} {
        set channel [open $view]
        set ::liberty_text($view) [read $channel]
        close $channel
    }
    set text $::liberty_text($view)
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
        error "no $kind clock tree path in $view"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> slews]} {
        error "no slew index for template $template in $view"
    }
    set slews [split $slews ,]

    with_output_to_variable report [list report_slews -scenes $corner $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $report -> slew]} {
        error "no slew at [get_full_name $pin] in corner $corner"
    }
    set slew [expr {min(max($slew, [lindex $slews 0]), [lindex $slews end])}]
    for {set i 1} {$i < [llength $slews]} {incr i} {
        set low [lindex $slews [expr {$i - 1}]]
        set high [lindex $slews $i]
        if {$slew <= $high} {
            set share [expr {($slew - $low) / ($high - $low)}]
            return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        }
    }
    return [lindex $values end]
}

# Insertion and skew of the clock at the top's own registers, at the slice
# clock pins, and at the slices' registers behind them, for each corner.
# Insertion is the latest arrival with the late derate. Skew is the spread
# of the arrivals midway between early and late, as the port budgets count
# them; for the slice's own tree it is the spread that its view states.
# Appends a table to the report and returns the figures as a dict.
proc clock_figures {clock report} {
    set own {}
    set slices {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            lappend slices $pin
        } else {
            lappend own $pin
        }
    }
    set figures [dict create]
    set channel [open $report a]
    puts $channel [format "%-8s %-18s %10s %10s %10s" corner group earliest latest skew]
    foreach corner {slow fast} {
        set groups [dict create]
        foreach pin $own {
            lassign [clock_arrival $pin $clock $corner] early late
            dict lappend groups "top registers" [list $early $late]
        }
        if {[llength $slices]} {
            foreach pin $slices {
                set inside_early [slice_tree_latency $pin $corner min]
                set inside_late [slice_tree_latency $pin $corner max]
                lassign [clock_arrival $pin $clock $corner] early late
                dict lappend groups "slice tree" [list $inside_early $inside_late]
                dict lappend groups "slice clock pins" [list $early $late]
                dict lappend groups "slice registers" [list [expr {$early + $inside_early}] [expr {$late + $inside_early}]]
                dict lappend groups "slice registers" [list [expr {$early + $inside_late}] [expr {$late + $inside_late}]]
            }
            dict set groups "both levels" [concat [dict get $groups "top registers"] [dict get $groups "slice registers"]]
        }
        dict for {group times} $groups {
            set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
            set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
            set middles [lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0}}]
            set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
            if {$group eq "slice tree"} {
                set skew [expr {$latest - $earliest}]
            }
            puts $channel [format "%-8s %-18s %10.1f %10.1f %10.1f" $corner $group $earliest $latest $skew]
            dict set figures $corner $group [list $earliest $latest $skew]
        }
    }
    close $channel
    return $figures
}

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------

# Worst and total slack of setup and hold at both corners, with the worst
# paths, written beside the stage. Extra figures join the same JSON line.
proc timing_summary {stage {extra {}}} {
    set fields [list [format {"design": "%s"} $::env(DESIGN)] [format {"stage": "%s"} $stage]]
    foreach corner {slow fast} {
        lappend fields [format {"wns_%s_ps": %.1f} $corner [expr {min(0.0, [worst_slack -max -scene $corner])}]]
        lappend fields [format {"tns_%s_ps": %.1f} $corner [total_negative_slack -max -scene $corner]]
        lappend fields [format {"hold_%s_ps": %.1f} $corner [worst_slack -min -scene $corner]]
        lappend fields [format {"hold_tns_%s_ps": %.1f} $corner [total_negative_slack -min -scene $corner]]
    }
    lappend fields [format {"slew_violations": %d} [sta::max_slew_violation_count]]
    lappend fields [format {"capacitance_violations": %d} [sta::max_capacitance_violation_count]]
    lappend fields [format {"fanout_violations": %d} [sta::max_fanout_violation_count]]
    dict for {key value} $extra {
        lappend fields [format {"%s": %s} $key $value]
    }
    set line "{[join $fields {, }]}"
    set channel [open $::results/$stage.metrics.json w]
    puts $channel $line
    close $channel
    puts $line

    report_checks -path_delay max -scenes slow -group_path_count 20 -format full -digits 1 \
        -fields {fanout cap slew} > $::results/$stage.paths.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -format full -digits 1 \
        -fields {fanout cap slew} > $::results/$stage.hold.rpt
}

# ============================================================================
# open.tcl    Libraries, settings and procedures for every stage
# ============================================================================

set_thread_count $::env(FLOW_THREADS)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# CORNERS names the corners that are timed together, each with its own list
# of libraries in LIB_FILES_<CORNER>. Without it the session has one corner,
# from LIB_FILES.
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIB_FILES)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty $lib
    }
}

source $::env(SETTINGS)
source $::env(PNR_HOOKS)
set results $::env(RESULTS)

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {name} {
    read_db $::results/$name.odb
}

proc save_stage {name} {
    write_db  $::results/$name.odb
    write_def $::results/$name.def
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Queries that match nothing only warn in the timer. Each is made an error
# while the constraints are read, so a renamed port or cell stops the flow.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "constraints $file: $message"
    }
}

# ----------------------------------------------------------------------------
# Checks shared by the stages
# ----------------------------------------------------------------------------

# Every macro placed and fixed, inside the core, on the manufacturing grid
# and apart from the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return [expr {[llength $boxes] / 5}]
}

# Every supply pin of every instance on VDD or VSS.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
}

# No endpoint without a timing check.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "constraint gaps, see $report: [lindex [split $text \n] 0]"
    }
}

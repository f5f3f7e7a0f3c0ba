# ============================================================================
# cts.tcl    Clock tree, timing repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
load_stage 5_placed
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)
hold_repair_cells [get_lib_cells $hold_cells]

# The platform prices clock wires at about 51 ohm/um, while the tree is
# routed on M5 at about 19.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# Left on the clock net, the SRAMs would get a tree of their own that the
# builder balances apart from the registers. Their pins go back onto the
# register tree once it stands.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $macro_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "macro [$inst getName] has no clock on $macro_clock_pin"
    }
    lappend macro_clocks $iterm
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer
report_cts -out_file $results/6_cts.tree.rpt

# ----------------------------------------------------------------------------
# Macro clock pins on buffers of their own
# ----------------------------------------------------------------------------

# Nets of the tree reached from the clock port through buffers alone, each
# as {net depth}. Clock gates and inverters end the walk.
proc ungated_tree {port} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        lappend found $item
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc driver_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    }
    return 1e12
}

proc pin_middle {pin scene} {
    set arrival [clock_arrival $pin $scene]
    if {![llength $arrival]} {
        error "no clock reaches [get_full_name $pin] at $scene"
    }
    expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}
}

# The SRAM clock pins lie at the far end of the pin edge, some 85 um from the
# logic band, and each has 25 fF. A leaf net stretched that far gave a slew
# of 160 ps at the pin, so each pin gets a buffer beside it, fed from the net
# of the tree that brings it closest to the wanted lag behind the registers.
# The lag is judged at both corners with every SRAM buffer in place. Judged
# at the slow corner alone, all five went onto one leaf net and came 19.5 ps
# late at the fast corner after routing (R16), because the long wires slow
# down less than the buffers, and hold repair into the SRAMs grew by 500
# cells. Routed wires brought the SRAM pins about 10 ps earlier than the
# placement estimate here at both corners (R17), so the lag asked for is
# 10 ps at the fast corner, where hold is judged, and 5 ps at the slow one.
estimate_parasitics -placement
set register_pins [lindex [clock_sinks] 0]
set register_mean {}
dict for {scene lag} $macro_clock_lag {
    dict set register_mean $scene [dict get [latency_figures $register_pins $scene] mean]
}
set tree [ungated_tree $clock_port]
set db [ord::get_db]

# The SRAM clock buffers draw the most current in the slice, and each one
# draws it along the rails to the nearest M5 strap of each net. Each buffer
# is centred midway between a VDD and a VSS strap (R11: 1.8 um from the
# nearest VSS strap gave 4.5 mV, 0.64%).
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box dy] > [$box dx]} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $net [$box yMin] [$box yMax]]
            }
        }
    }
}
set straps [lsort -integer -index 0 $straps]

# Middles between neighbouring straps of opposite nets at height y
proc strap_middles {straps y} {
    set here {}
    foreach strap $straps {
        if {$y >= [lindex $strap 2] && $y <= [lindex $strap 3]} {
            lappend here $strap
        }
    }
    set middles {}
    foreach left [lrange $here 0 end-1] right [lrange $here 1 end] {
        if {[lindex $left 1] ne [lindex $right 1]} {
            lappend middles [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
        }
    }
    return $middles
}
set site [ord::microns_to_dbu 0.054]

set index 0
set macro_buffers {}
foreach iterm $macro_clocks {
    set macro [$iterm getInst]
    set pin [$iterm getBBox]
    set edge [$macro getBBox]
    set master [$db findMaster $macro_clock_buffer]
    set width [$master getWidth]
    set halo [ord::microns_to_dbu $macro_halo]
    set east [expr {[$pin xMin] >= [$edge xMax] - [ord::microns_to_dbu 0.1]}]
    if {$east} {
        set x [expr {[$edge xMax] + $halo}]
    } else {
        set x [expr {[$edge xMin] - $halo - $width}]
    }
    set y [expr {[$pin yMin] - [ord::microns_to_dbu 1.0]}]
    set best_x ""
    foreach middle [strap_middles $straps $y] {
        set candidate [expr {($middle - $width / 2) / $site * $site}]
        set clear [expr {$east ? $candidate >= [$edge xMax] + $halo : $candidate + $width <= [$edge xMin] - $halo}]
        if {$clear && ($best_x eq "" || abs($candidate - $x) < abs($best_x - $x))} {
            set best_x $candidate
        }
    }
    if {$best_x ne ""} {
        set x $best_x
    }

    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $buffer
            }
        }
    }

    $buffer setPlacementStatus PLACED
    lappend macro_buffers $buffer
    incr index
}

# Distance of one SRAM's clock from the wanted lag, the worse of both corners
proc macro_clock_miss {macro} {
    set worst 0.0
    set lags {}
    dict for {scene lag} $::macro_clock_lag {
        set pin [get_pins [$macro getName]/$::macro_clock_pin]
        set measured [expr {[pin_middle $pin $scene] - [dict get $::register_mean $scene]}]
        dict set lags $scene $measured
        set worst [expr {max($worst, abs($measured - $lag))}]
    }
    list $worst $lags
}

# The three nearest nets of each depth are tried. The port's own net is left
# out, to keep a long wire off the slice's clock pin. A first pass places each
# SRAM with those before it connected, a second chooses again with all five.
set tree_candidates {}
foreach item $tree {
    lassign $item tree_net depth
    if {$depth} {
        lappend tree_candidates $item
    }
}
foreach pass {1 2} {
    foreach buffer $macro_buffers iterm $macro_clocks {
        set macro [$iterm getInst]
        set pin [$iterm getBBox]
        set edge [$macro getBBox]
        set candidates {}
        foreach item $tree_candidates {
            lassign $item tree_net depth
            dict lappend candidates $depth [list [driver_distance $tree_net [$pin xMin] [$edge yMin]] $tree_net]
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        set best ""
        dict for {depth nets} $candidates {
            foreach candidate [lrange [lsort -real -index 0 $nets] 0 2] {
                $input connect [lindex $candidate 1]
                estimate_parasitics -placement
                lassign [macro_clock_miss $macro] miss lags
                if {$best eq "" || $miss < [lindex $best 0]} {
                    set best [list $miss [lindex $candidate 1] $lags]
                }
                $input disconnect
            }
        }
        if {$best eq ""} {
            error "macro clock [$macro getName]: no net of the tree to feed it from"
        }
        $input connect [lindex $best 1]
        puts [format "pass %d: macro clock %s from %s, lag %s ps behind the registers" $pass [$macro getName] \
            [[lindex $best 1] getName] [lindex $best 2]]
    }
}

# Lags with all five in place, against the registers' mean as it now stands
estimate_parasitics -placement
dict for {scene lag} $macro_clock_lag {
    dict set register_mean $scene [dict get [latency_figures $register_pins $scene] mean]
}
foreach iterm $macro_clocks {
    puts [format "macro clock %s: lag %s ps behind the registers" [[$iterm getInst] getName] \
        [lindex [macro_clock_miss [$iterm getInst]] 1]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Scan enable is held by case analysis in the functional constraints, and
# repairs leave a held net as it is, though sign-off holds its slew to the
# limit in every mode. Its tree is repaired with the case analysis lifted,
# and the constraints read below set it again.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 6_cts_tree $macro_halo
report_check_types -min_delay -violators -format end > $results/6_cts.hold_before.rpt

# ----------------------------------------------------------------------------
# Repair, both corners
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and figures
# ----------------------------------------------------------------------------

puts "macros: [check_macros]"
check_supplies
check_constrained $results/6_cts.check_setup.rpt

estimate_parasitics -placement
report_stage 6_cts $macro_halo
report_clock_skew -digits 1 > $results/6_cts.skew.rpt
foreach scene [scene_names] {
    report_checks -scene $scene -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
        -fields {fanout cap slew} > $results/6_cts.$scene.setup.rpt
    report_checks -scene $scene -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
        -fields {fanout cap slew} > $results/6_cts.$scene.hold.rpt
}

save_stage 6_cts

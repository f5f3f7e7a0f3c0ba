# ============================================================================
# floorplan.tcl    Outline, macros, pins and taps from the plan
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC_FILE)
source $::env(PLAN)

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------

# A plan may move the core's south and north edges inside the die's.
set outline [list 0 0 $die_width $die_height]
set core_box [list 0 [expr {[info exists core_south] ? $core_south : 0}] \
    $die_width [expr {$die_height - ([info exists core_north] ? $core_north : 0)}]]
initialize_floorplan -die_area $outline -core_area $core_box -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach place $macro_places {
    lassign $place name x y orient
    if {[$block findInst $name] eq "NULL"} {
        error "macro $name of the plan is not in the netlist"
    }
    # place_macro keeps macros inside the core, and macros that stand on the
    # die's south or north edge reach past the core, so those are placed
    # through the database.
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set core [$block getCoreArea]
    set bottom [ord::microns_to_dbu $y]
    set top [expr {$bottom + ($orient in {R90 R270 MXR90 MYR90} ? [$master getWidth] : [$master getHeight])}]
    if {$bottom >= [$core yMin] && $top <= [$core yMax]} {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
    } else {
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
    }
}

# Macros that stand back to back are snapped to the site grid one by one, which
# can leave a sliver between their M4 obstructions narrower than the M4
# spacing, a violation that no router can mend. Such a sliver is closed by
# moving the eastern macro onto its neighbour: shapes that touch need no
# spacing, while a gap would need the 72 nm of wide metal.
set layer [[[ord::get_db] getTech] findLayer M4]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lmap item [lsort -integer -index 0 $macros] {lindex $item 1}]
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    set spacing [$layer getSpacing [[$west getBBox] dx] [[$west getBBox] dy]]
    if {$gap > 0 && $gap < $spacing && [[$east getBBox] yMin] < [[$west getBBox] yMax] && [[$west getBBox] yMin] < [[$east getBBox] yMax]} {
        set status [$east getPlacementStatus]
        lassign [$east getOrigin] x y
        $east setPlacementStatus PLACED
        $east setOrigin [expr {$x - $gap}] $y
        $east setPlacementStatus $status
        puts [format "macro %s moved %.3f um west onto %s" [$east getName] [ord::dbu_to_microns $gap] [$west getName]]
    }
}
puts "macros placed: [check_macros]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
foreach place $pin_places {
    lassign $place name layer edge x y
    set wire [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    if {$edge in {south north}} {
        set size [list $wire 0.288]
    } else {
        set size [list 0.288 $wire]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows in the channels and margins are short, so make sure every row piece
# kept a tap.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach {ty tx} $taps {
        if {$ty == [$box yMin] && $tx >= [$box xMin] && $tx < [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} {
        incr bare
    }
}
if {$bare} {
    error "$bare rows have no tap"
}
puts "rows [llength [$block getRows]], taps [expr {[llength $taps] / 2}]"

save_stage 1_floorplan

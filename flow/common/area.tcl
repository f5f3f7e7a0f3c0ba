# ============================================================================
# area.tcl    Cell counts, spares and utilization
# ============================================================================

# Spare cells, by the names that the floorplan scripts give their groups
set spare_pattern {^spare_\d+_}

proc is_spare {inst} {
    regexp $::spare_pattern [$inst getName]
}

# Cells, and cells and taps over the core less the macros and their halos.
# Fill and decap are left out, and taps are counted apart.
proc area_figures {halo_um} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set halo  [ord::microns_to_dbu $halo_um]
    set cells 0
    set registers 0
    set slvt 0
    set spares 0
    set taps 0
    set cell_area 0.0
    set spare_area 0.0
    set tap_area 0.0
    set blocked {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
                [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
            continue
        }
        if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_SL$} [$master getName]]} {
            incr slvt
        }
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            incr registers
        }
        if {[is_spare $inst]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
        }
    }

    # Halos of abutting macros overlap, so the blocked area is summed over
    # the grid of the boxes' own edges.
    set xs [lsort -integer -unique [concat {*}[lmap b $blocked {list [lindex $b 0] [lindex $b 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap b $blocked {list [lindex $b 1] [lindex $b 3]}]]]
    set blocked_area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            foreach b $blocked {
                if {$cx > [lindex $b 0] && $cx < [lindex $b 2] && $cy > [lindex $b 1] && $cy < [lindex $b 3]} {
                    set blocked_area [expr {$blocked_area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    dict create cells $cells registers $registers tap_cells $taps \
        cell_area_um2 [format %.1f [expr {$cell_area / $dbu2}]] \
        core_um2 [format %.1f [expr {$core_area / $dbu2}]] blocked_um2 [format %.1f [expr {$blocked_area / $dbu2}]] \
        utilization [format %.4f [expr {($cell_area + $tap_area) / ($core_area - $blocked_area)}]] \
        slvt_share [format %.4f [expr {double($slvt) / $cells}]] \
        spare_cells $spares spare_area_um2 [format %.1f [expr {$spare_area / $dbu2}]]
}

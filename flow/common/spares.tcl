# ============================================================================
# spares.tcl    Spare cell groups for later metal-only changes
# ============================================================================

source $::env(FLOW_DIR)/common/spare_mix.tcl

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each group is laid out in short rows around its lattice point, and the
# detailed placer makes it legal. Logic inputs and the flops' D pins hang
# on the group's tie-low cells, in turn. The flops take the scan enable and the clock
# port of their region here, and their chain pins when the chains are
# stitched. A group in a channel joins the channel's fence, which would
# otherwise push every spare out to the band when the cells are legalized.
set db    [ord::get_db]
set block [ord::get_db_block]
set row   [ord::microns_to_dbu 0.27]
set enable [$block findNet $scan_enable]
set spare_cells {}
set spare_nets {}
foreach group $spare_groups {
    lassign $group name x y clock region mix
    if {$mix eq ""} {
        set mix spare_mix
    }
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL" || [$block findBTerm $clock] eq "NULL"} {
        error "spare group $name: no clock port $clock"
    }
    set members {}
    set lows {}
    for {set index 0} {$index < $spare_ties} {incr index} {
        set low [odb::dbNet_create $block "${name}_tie_lo_$index"]
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "${name}_tielo_$index"]
        [$tie findITerm L] connect $low
        lappend members $tie
        lappend lows $low
        lappend spare_nets $low
    }
    set next 0
    foreach {master count} [set $mix] {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
            error "spare cell $master is not in the libraries"
        }
        regexp {^([A-Z0-9]+?)x} $master -> kind
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $cell "${name}_[string tolower $kind]_$index"]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
                switch -- $pin {
                    CLK     { $iterm connect $clock_net }
                    SE      { $iterm connect $enable }
                    SI      {}
                    default {
                        $iterm connect [lindex $lows [expr {$next % $spare_ties}]]
                        incr next
                    }
                }
            }
            lappend members $inst
        }
    }

    set left [expr {[ord::microns_to_dbu $x] - [ord::microns_to_dbu $spare_row_width] / 2}]
    set reach [expr {$left + [ord::microns_to_dbu $spare_row_width]}]
    set cursor $left
    set bottom [expr {[ord::microns_to_dbu $y] - $row}]
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$cursor > $left && $cursor + $width > $reach} {
            set cursor $left
            incr bottom $row
        }
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus PLACED
        incr cursor $width
    }
    if {$region ne ""} {
        if {![info exists channel_fence] || !$channel_fence} {
            error "spare group $name: channel $region has no fence to hold it"
        }
        set fence [$block findGroup $region]
        if {$fence eq "NULL"} {
            error "spare group $name: no fence $region"
        }
        foreach inst $members {
            $fence addInst $inst
        }
    }
    set spare_cells [concat $spare_cells $members]
}
puts "spare cells: [llength $spare_cells] in [llength $spare_groups] groups"

# ----------------------------------------------------------------------------
# Keep the gates
# ----------------------------------------------------------------------------

# Called once the chains are stitched. The repairs then leave every spare
# gate, tie cell and tie net as it is. The flops stay free, since the clock
# tree and hold repair must reach them.
proc keep_spares {} {
    foreach inst $::spare_cells {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $::spare_nets {
        $net setDoNotTouch 1
    }
}

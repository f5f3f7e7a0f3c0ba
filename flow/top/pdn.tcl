# ============================================================================
# pdn.tcl    Top power grid from M1 to M9
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 rails, M5 and M6 straps feed the top's own rows in the spine, margin and
# channel. Each M1 rail has an M2 rail above it, as in the slice: a bare
# rail via broke the corner spacing of V1 against signal vias beside it
# (V1.S.3, 39 markers in the spine before R09). M7 joins M8 to the slices
# and the rows. M8 and M9 carry only the bump supply, so they are filled
# with straps of the widest width the kit allows, the nets alternating,
# and two straps of each net lie under every pad.
source $::env(BUMPS)
set top_spacing [expr {$strap_top_pitch / 2 - $strap_top_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_top_width -pitch $strap_top_pitch -spacing $top_spacing \
    -offset $strap_phase_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_top_width -pitch $strap_top_pitch -spacing $top_spacing \
    -offset $strap_phase_x -starts_with POWER
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, stand
# closer than the kit's cut spacing allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices: their M6 straps meet the top's M7
# ----------------------------------------------------------------------------

define_pdn_grid -name slices -voltage_domains CORE -macro -cells ore_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Rows under the channel's mouth
# ----------------------------------------------------------------------------

# The sequence and APB pins fill the channel's mouth on M5, so no strap can
# reach the lowest rows there. Those rows and their taps go.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $mouth_clearance]
set west [ord::microns_to_dbu $west_margin]
set cut {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $reach && [$box xMin] >= $west} {
        lappend cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbRow_destroy $row
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $cut {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "rows under the channel mouth removed: [llength $cut]"

pdngen

# ----------------------------------------------------------------------------
# Every feed point on an M9 strap of its net
# ----------------------------------------------------------------------------

set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set missed {}
foreach point $feed_points {
    lassign $point net x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set found 0
    foreach box [dict get $straps $net] {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1} {
            set found 1
            break
        }
    }
    if {!$found} {
        lappend missed $point
    }
}
if {[llength $missed]} {
    error "[llength $missed] feed points lie on no M9 strap of their net, such as [lrange $missed 0 3]"
}
puts "bumps: [llength $bump_list], [llength $feed_points] feed points, each on an M9 strap of its net"

check_supplies
save_stage 2_pdn

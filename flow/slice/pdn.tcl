# ============================================================================
# pdn.tcl    Slice power grid
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
load_stage 1_floorplan
source $::env(PLAN)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: M1 and M2 rails, M5 and M6 straps, pins on M6 for the top
# ----------------------------------------------------------------------------

# Each M1 rail has an M2 rail above it, as in the platform's own grid. The
# pair halves the rail resistance, and the M2 rail caps the rail vias, which
# alone broke the corner spacing of V1 against signal vias beside the
# straps (V1.S.3 in the layout deck).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
# The M6 pairs are spread evenly from the core's south edge to its north
# edge, at the set pitch or just under it, so that the rows at both edges
# have a pair beside them. The port buffers along the south edge and the
# SRAM clock buffers at the top of the channels draw most. A pair 10 um
# away left them at 0.7% (R08), and one 3.8 um away at 0.79% (R11).
set core [[ord::get_db_block] getCoreArea]
set core_height [ord::dbu_to_microns [$core dy]]
set pair_width [expr {2 * $strap_m6_width + $strap_m6_spacing}]
set pairs [expr {int(ceil(($core_height - $pair_width) / $strap_m6_pitch)) + 1}]
set pair_pitch [expr {floor(($core_height - $pair_width) / ($pairs - 1) / 0.004) * 0.004}]
set strap_m6_offset [expr {floor(($core_height - $pair_width - ($pairs - 1) * $pair_pitch) / 2 / 0.002) * 0.002}]
puts [format "M6: %d pairs at %.3f um from %.3f um above the core's south edge" $pairs $pair_pitch $strap_m6_offset]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $pair_pitch -offset $strap_m6_offset \
    -spacing $strap_m6_spacing
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid: M5 straps across the macros' M4 rails
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

pdngen

# The grid also makes pins of every rail and strap end on the outline. The
# top joins the slice from M7 alone, so only the M6 shapes stay pins.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set kept {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
                lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    foreach shape $kept {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$shape
        $bpin setPlacementStatus FIRM
    }
    puts "$name pins: [llength $kept] on $supply_pin_layer"
}

check_supplies
save_stage 2_pdn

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
# channel. M7 joins M8 to the slices and the rows. M8 and M9 carry the bump
# supply: each strap pair sits on a bump column or row, 50 um apart, and the
# two nets alternate, so each net has a strap every half bump pitch.
set half_bump [expr {$bump_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $bump_pitch -spacing [expr {$half_bump - $strap_m8_width}] -offset $half_bump
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $bump_pitch -spacing [expr {$half_bump - $strap_m9_width}] -offset $half_bump
add_pdn_connect -grid core -layers [list $rail_layer M5]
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

pdngen

check_supplies
save_stage 2_pdn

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
# Core grid: M1 rails, M5 and M6 straps, pins on M6 for the top
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}]
add_pdn_connect -grid core -layers [list $rail_layer M5]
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

check_supplies
save_stage 2_pdn

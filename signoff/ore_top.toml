# ============================================================================
# ore_top.toml    Top-level sign-off configuration, 800 MHz grade
# ============================================================================

include = ["signoff/ore_top.limits.toml", "signoff/ore_top.common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes, with the grade that constraints/ore_grade.tcl reads
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ore_top.func.sdc"]
vars = { ORE_GRADE = "800mhz" }

[[mode]]
name = "shift"
sdc  = ["constraints/ore_top.shift.sdc"]
vars = { ORE_GRADE = "800mhz" }

# ----------------------------------------------------------------------------
# The hardened slice, judged by its sign-off run of the same grade
# ----------------------------------------------------------------------------

[[macro]]
name   = "ore_slice"
lef    = "build/ore_slice/views/ore_slice.lef"
gds    = "build/ore_slice/final.gds"
lib    = { slow = "build/ore_slice/views/ore_slice_slow.lib", typical = "build/ore_slice/views/ore_slice_typical.lib", fast = "build/ore_slice/views/ore_slice_fast.lib" }
report = "build/signoff/ore_slice/report.json"

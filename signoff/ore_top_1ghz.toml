# ============================================================================
# ore_top_1ghz.toml    Top-level sign-off configuration, 1 GHz grade
# ============================================================================

include = ["signoff/ore_top_1ghz.limits.toml", "signoff/ore_top.common.toml"]
design  = "designs/ore_top_1ghz.json"

# ----------------------------------------------------------------------------
# Modes, with the grade that constraints/ore_grade.tcl reads
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ore_top.func.sdc"]
vars = { ORE_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc  = ["constraints/ore_top.shift.sdc"]
vars = { ORE_GRADE = "1ghz" }

# ----------------------------------------------------------------------------
# The hardened slice, judged by its sign-off run of the same grade
# ----------------------------------------------------------------------------

[[macro]]
name   = "ore_slice"
lef    = "build/ore_slice/views/ore_slice.lef"
gds    = "build/ore_slice/final.gds"
lib    = { slow = "build/ore_slice/views/ore_slice_slow.lib", typical = "build/ore_slice/views/ore_slice_typical.lib", fast = "build/ore_slice/views/ore_slice_fast.lib" }
report = "build/signoff/ore_slice_1ghz/report.json"

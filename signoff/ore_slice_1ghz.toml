# ============================================================================
# ore_slice_1ghz.toml    Slice partition sign-off configuration, 1 GHz grade
# ============================================================================

include = ["signoff/ore_slice_1ghz.limits.toml", "signoff/ore_slice.common.toml"]
design  = "designs/ore_slice_1ghz.json"

# ----------------------------------------------------------------------------
# Modes, with the grade that constraints/ore_grade.tcl reads
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ore_slice.func.sdc"]
vars = { ORE_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc  = ["constraints/ore_slice.shift.sdc"]
vars = { ORE_GRADE = "1ghz" }

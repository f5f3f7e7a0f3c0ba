# ============================================================================
# ore_slice.toml    Slice partition sign-off configuration, 800 MHz grade
# ============================================================================

include = ["signoff/ore_slice.limits.toml", "signoff/ore_slice.common.toml"]
design  = "designs/ore_slice.json"

# ----------------------------------------------------------------------------
# Modes, with the grade that constraints/ore_grade.tcl reads
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ore_slice.func.sdc"]
vars = { ORE_GRADE = "800mhz" }

[[mode]]
name = "shift"
sdc  = ["constraints/ore_slice.shift.sdc"]
vars = { ORE_GRADE = "800mhz" }

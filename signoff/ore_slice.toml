# ============================================================================
# ore_slice.toml    Slice partition sign-off configuration
# ============================================================================

include = "signoff/ore_slice.limits.toml"
design  = "designs/ore_slice.json"

[files]
synth = "build/ore_slice/synth.v"
def   = "build/ore_slice/final.def"
gds   = "build/ore_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ore_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ore_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets, half the period on each side of the slice boundary
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

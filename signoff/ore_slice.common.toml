# ============================================================================
# ore_slice.common.toml    Slice sign-off settings of both grades
# ============================================================================
#
# One layout of the slice serves both speed grades. This part is the same for
# ore_slice.toml (800 MHz) and ore_slice_1ghz.toml (1 GHz); each of those
# adds its limits, design description and modes.

[files]
synth = "build/ore_slice/synth.v"
def   = "build/ore_slice/final.def"
gds   = "build/ore_slice/final.gds"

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
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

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

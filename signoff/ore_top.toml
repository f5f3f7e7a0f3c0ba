# ============================================================================
# ore_top.toml    Top-level sign-off configuration
# ============================================================================

include = "signoff/ore_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/ore_top/synth.v"
def   = "build/ore_top/final.def"
gds   = "build/ore_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ore_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ore_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "ore_slice"
lef  = "build/ore_slice/views/ore_slice.lef"
gds  = "build/ore_slice/final.gds"
lib  = { slow = "build/ore_slice/views/ore_slice_slow.lib", typical = "build/ore_slice/views/ore_slice_typical.lib", fast = "build/ore_slice/views/ore_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points under the supply bumps, 50 um apart for each net, as the bump
# script writes them for the current die (make top-bumps-check compares).
[power]
sources.VDD = [
    ["M9", 9.116, 6.080],
    ["M9", 9.116, 8.080],
    ["M9", 9.116, 10.080],
    ["M9", 9.116, 12.080],
    ["M9", 9.116, 14.080],
    ["M9", 9.116, 16.080],
    ["M9", 9.116, 18.080],
    ["M9", 9.116, 20.080],
    ["M9", 9.116, 56.080],
    ["M9", 9.116, 58.080],
    ["M9", 9.116, 60.080],
    ["M9", 9.116, 62.080],
    ["M9", 9.116, 64.080],
    ["M9", 9.116, 66.080],
    ["M9", 9.116, 68.080],
    ["M9", 9.116, 70.080],
    ["M9", 9.116, 106.080],
    ["M9", 9.116, 108.080],
    ["M9", 9.116, 110.080],
    ["M9", 9.116, 112.080],
    ["M9", 9.116, 114.080],
    ["M9", 9.116, 116.080],
    ["M9", 9.116, 118.080],
    ["M9", 9.116, 120.080],
    ["M9", 9.116, 156.080],
    ["M9", 9.116, 158.080],
    ["M9", 9.116, 160.080],
    ["M9", 9.116, 162.080],
    ["M9", 9.116, 164.080],
    ["M9", 9.116, 166.080],
    ["M9", 9.116, 168.080],
    ["M9", 9.116, 170.080],
    ["M9", 9.116, 206.080],
    ["M9", 9.116, 208.080],
    ["M9", 9.116, 210.080],
    ["M9", 9.116, 212.080],
    ["M9", 9.116, 214.080],
    ["M9", 9.116, 216.080],
    ["M9", 9.116, 218.080],
    ["M9", 9.116, 220.080],
    ["M9", 9.116, 256.080],
    ["M9", 9.116, 258.080],
    ["M9", 9.116, 260.080],
    ["M9", 9.116, 262.080],
    ["M9", 9.116, 264.080],
    ["M9", 9.116, 266.080],
    ["M9", 9.116, 268.080],
    ["M9", 9.116, 270.080],
    ["M9", 9.116, 306.080],
    ["M9", 9.116, 308.080],
    ["M9", 9.116, 310.080],
    ["M9", 9.116, 312.080],
    ["M9", 9.116, 314.080],
    ["M9", 9.116, 316.080],
    ["M9", 9.116, 318.080],
    ["M9", 9.116, 320.080],
    ["M9", 59.116, 6.080],
    ["M9", 59.116, 8.080],
    ["M9", 59.116, 10.080],
    ["M9", 59.116, 12.080],
    ["M9", 59.116, 14.080],
    ["M9", 59.116, 16.080],
    ["M9", 59.116, 18.080],
    ["M9", 59.116, 20.080],
    ["M9", 59.116, 56.080],
    ["M9", 59.116, 58.080],
    ["M9", 59.116, 60.080],
    ["M9", 59.116, 62.080],
    ["M9", 59.116, 64.080],
    ["M9", 59.116, 66.080],
    ["M9", 59.116, 68.080],
    ["M9", 59.116, 70.080],
    ["M9", 59.116, 106.080],
    ["M9", 59.116, 108.080],
    ["M9", 59.116, 110.080],
    ["M9", 59.116, 112.080],
    ["M9", 59.116, 114.080],
    ["M9", 59.116, 116.080],
    ["M9", 59.116, 118.080],
    ["M9", 59.116, 120.080],
    ["M9", 59.116, 156.080],
    ["M9", 59.116, 158.080],
    ["M9", 59.116, 160.080],
    ["M9", 59.116, 162.080],
    ["M9", 59.116, 164.080],
    ["M9", 59.116, 166.080],
    ["M9", 59.116, 168.080],
    ["M9", 59.116, 170.080],
    ["M9", 59.116, 206.080],
    ["M9", 59.116, 208.080],
    ["M9", 59.116, 210.080],
    ["M9", 59.116, 212.080],
    ["M9", 59.116, 214.080],
    ["M9", 59.116, 216.080],
    ["M9", 59.116, 218.080],
    ["M9", 59.116, 220.080],
    ["M9", 59.116, 256.080],
    ["M9", 59.116, 258.080],
    ["M9", 59.116, 260.080],
    ["M9", 59.116, 262.080],
    ["M9", 59.116, 264.080],
    ["M9", 59.116, 266.080],
    ["M9", 59.116, 268.080],
    ["M9", 59.116, 270.080],
    ["M9", 59.116, 306.080],
    ["M9", 59.116, 308.080],
    ["M9", 59.116, 310.080],
    ["M9", 59.116, 312.080],
    ["M9", 59.116, 314.080],
    ["M9", 59.116, 316.080],
    ["M9", 59.116, 318.080],
    ["M9", 59.116, 320.080],
    ["M9", 109.116, 6.080],
    ["M9", 109.116, 8.080],
    ["M9", 109.116, 10.080],
    ["M9", 109.116, 12.080],
    ["M9", 109.116, 14.080],
    ["M9", 109.116, 16.080],
    ["M9", 109.116, 18.080],
    ["M9", 109.116, 20.080],
    ["M9", 109.116, 56.080],
    ["M9", 109.116, 58.080],
    ["M9", 109.116, 60.080],
    ["M9", 109.116, 62.080],
    ["M9", 109.116, 64.080],
    ["M9", 109.116, 66.080],
    ["M9", 109.116, 68.080],
    ["M9", 109.116, 70.080],
    ["M9", 109.116, 106.080],
    ["M9", 109.116, 108.080],
    ["M9", 109.116, 110.080],
    ["M9", 109.116, 112.080],
    ["M9", 109.116, 114.080],
    ["M9", 109.116, 116.080],
    ["M9", 109.116, 118.080],
    ["M9", 109.116, 120.080],
    ["M9", 109.116, 156.080],
    ["M9", 109.116, 158.080],
    ["M9", 109.116, 160.080],
    ["M9", 109.116, 162.080],
    ["M9", 109.116, 164.080],
    ["M9", 109.116, 166.080],
    ["M9", 109.116, 168.080],
    ["M9", 109.116, 170.080],
    ["M9", 109.116, 206.080],
    ["M9", 109.116, 208.080],
    ["M9", 109.116, 210.080],
    ["M9", 109.116, 212.080],
    ["M9", 109.116, 214.080],
    ["M9", 109.116, 216.080],
    ["M9", 109.116, 218.080],
    ["M9", 109.116, 220.080],
    ["M9", 109.116, 256.080],
    ["M9", 109.116, 258.080],
    ["M9", 109.116, 260.080],
    ["M9", 109.116, 262.080],
    ["M9", 109.116, 264.080],
    ["M9", 109.116, 266.080],
    ["M9", 109.116, 268.080],
    ["M9", 109.116, 270.080],
    ["M9", 109.116, 306.080],
    ["M9", 109.116, 308.080],
    ["M9", 109.116, 310.080],
    ["M9", 109.116, 312.080],
    ["M9", 109.116, 314.080],
    ["M9", 109.116, 316.080],
    ["M9", 109.116, 318.080],
    ["M9", 109.116, 320.080],
    ["M9", 159.116, 6.080],
    ["M9", 159.116, 8.080],
    ["M9", 159.116, 10.080],
    ["M9", 159.116, 12.080],
    ["M9", 159.116, 14.080],
    ["M9", 159.116, 16.080],
    ["M9", 159.116, 18.080],
    ["M9", 159.116, 20.080],
    ["M9", 159.116, 56.080],
    ["M9", 159.116, 58.080],
    ["M9", 159.116, 60.080],
    ["M9", 159.116, 62.080],
    ["M9", 159.116, 64.080],
    ["M9", 159.116, 66.080],
    ["M9", 159.116, 68.080],
    ["M9", 159.116, 70.080],
    ["M9", 159.116, 106.080],
    ["M9", 159.116, 108.080],
    ["M9", 159.116, 110.080],
    ["M9", 159.116, 112.080],
    ["M9", 159.116, 114.080],
    ["M9", 159.116, 116.080],
    ["M9", 159.116, 118.080],
    ["M9", 159.116, 120.080],
    ["M9", 159.116, 156.080],
    ["M9", 159.116, 158.080],
    ["M9", 159.116, 160.080],
    ["M9", 159.116, 162.080],
    ["M9", 159.116, 164.080],
    ["M9", 159.116, 166.080],
    ["M9", 159.116, 168.080],
    ["M9", 159.116, 170.080],
    ["M9", 159.116, 206.080],
    ["M9", 159.116, 208.080],
    ["M9", 159.116, 210.080],
    ["M9", 159.116, 212.080],
    ["M9", 159.116, 214.080],
    ["M9", 159.116, 216.080],
    ["M9", 159.116, 218.080],
    ["M9", 159.116, 220.080],
    ["M9", 159.116, 256.080],
    ["M9", 159.116, 258.080],
    ["M9", 159.116, 260.080],
    ["M9", 159.116, 262.080],
    ["M9", 159.116, 264.080],
    ["M9", 159.116, 266.080],
    ["M9", 159.116, 268.080],
    ["M9", 159.116, 270.080],
    ["M9", 159.116, 306.080],
    ["M9", 159.116, 308.080],
    ["M9", 159.116, 310.080],
    ["M9", 159.116, 312.080],
    ["M9", 159.116, 314.080],
    ["M9", 159.116, 316.080],
    ["M9", 159.116, 318.080],
    ["M9", 159.116, 320.080],
    ["M9", 209.116, 6.080],
    ["M9", 209.116, 8.080],
    ["M9", 209.116, 10.080],
    ["M9", 209.116, 12.080],
    ["M9", 209.116, 14.080],
    ["M9", 209.116, 16.080],
    ["M9", 209.116, 18.080],
    ["M9", 209.116, 20.080],
    ["M9", 209.116, 56.080],
    ["M9", 209.116, 58.080],
    ["M9", 209.116, 60.080],
    ["M9", 209.116, 62.080],
    ["M9", 209.116, 64.080],
    ["M9", 209.116, 66.080],
    ["M9", 209.116, 68.080],
    ["M9", 209.116, 70.080],
    ["M9", 209.116, 106.080],
    ["M9", 209.116, 108.080],
    ["M9", 209.116, 110.080],
    ["M9", 209.116, 112.080],
    ["M9", 209.116, 114.080],
    ["M9", 209.116, 116.080],
    ["M9", 209.116, 118.080],
    ["M9", 209.116, 120.080],
    ["M9", 209.116, 156.080],
    ["M9", 209.116, 158.080],
    ["M9", 209.116, 160.080],
    ["M9", 209.116, 162.080],
    ["M9", 209.116, 164.080],
    ["M9", 209.116, 166.080],
    ["M9", 209.116, 168.080],
    ["M9", 209.116, 170.080],
    ["M9", 209.116, 206.080],
    ["M9", 209.116, 208.080],
    ["M9", 209.116, 210.080],
    ["M9", 209.116, 212.080],
    ["M9", 209.116, 214.080],
    ["M9", 209.116, 216.080],
    ["M9", 209.116, 218.080],
    ["M9", 209.116, 220.080],
    ["M9", 209.116, 256.080],
    ["M9", 209.116, 258.080],
    ["M9", 209.116, 260.080],
    ["M9", 209.116, 262.080],
    ["M9", 209.116, 264.080],
    ["M9", 209.116, 266.080],
    ["M9", 209.116, 268.080],
    ["M9", 209.116, 270.080],
    ["M9", 209.116, 306.080],
    ["M9", 209.116, 308.080],
    ["M9", 209.116, 310.080],
    ["M9", 209.116, 312.080],
    ["M9", 209.116, 314.080],
    ["M9", 209.116, 316.080],
    ["M9", 209.116, 318.080],
    ["M9", 209.116, 320.080],
    ["M9", 259.116, 6.080],
    ["M9", 259.116, 8.080],
    ["M9", 259.116, 10.080],
    ["M9", 259.116, 12.080],
    ["M9", 259.116, 14.080],
    ["M9", 259.116, 16.080],
    ["M9", 259.116, 18.080],
    ["M9", 259.116, 20.080],
    ["M9", 259.116, 56.080],
    ["M9", 259.116, 58.080],
    ["M9", 259.116, 60.080],
    ["M9", 259.116, 62.080],
    ["M9", 259.116, 64.080],
    ["M9", 259.116, 66.080],
    ["M9", 259.116, 68.080],
    ["M9", 259.116, 70.080],
    ["M9", 259.116, 106.080],
    ["M9", 259.116, 108.080],
    ["M9", 259.116, 110.080],
    ["M9", 259.116, 112.080],
    ["M9", 259.116, 114.080],
    ["M9", 259.116, 116.080],
    ["M9", 259.116, 118.080],
    ["M9", 259.116, 120.080],
    ["M9", 259.116, 156.080],
    ["M9", 259.116, 158.080],
    ["M9", 259.116, 160.080],
    ["M9", 259.116, 162.080],
    ["M9", 259.116, 164.080],
    ["M9", 259.116, 166.080],
    ["M9", 259.116, 168.080],
    ["M9", 259.116, 170.080],
    ["M9", 259.116, 206.080],
    ["M9", 259.116, 208.080],
    ["M9", 259.116, 210.080],
    ["M9", 259.116, 212.080],
    ["M9", 259.116, 214.080],
    ["M9", 259.116, 216.080],
    ["M9", 259.116, 218.080],
    ["M9", 259.116, 220.080],
    ["M9", 259.116, 256.080],
    ["M9", 259.116, 258.080],
    ["M9", 259.116, 260.080],
    ["M9", 259.116, 262.080],
    ["M9", 259.116, 264.080],
    ["M9", 259.116, 266.080],
    ["M9", 259.116, 268.080],
    ["M9", 259.116, 270.080],
    ["M9", 259.116, 306.080],
    ["M9", 259.116, 308.080],
    ["M9", 259.116, 310.080],
    ["M9", 259.116, 312.080],
    ["M9", 259.116, 314.080],
    ["M9", 259.116, 316.080],
    ["M9", 259.116, 318.080],
    ["M9", 259.116, 320.080],
    ["M9", 309.116, 6.080],
    ["M9", 309.116, 8.080],
    ["M9", 309.116, 10.080],
    ["M9", 309.116, 12.080],
    ["M9", 309.116, 14.080],
    ["M9", 309.116, 16.080],
    ["M9", 309.116, 18.080],
    ["M9", 309.116, 20.080],
    ["M9", 309.116, 56.080],
    ["M9", 309.116, 58.080],
    ["M9", 309.116, 60.080],
    ["M9", 309.116, 62.080],
    ["M9", 309.116, 64.080],
    ["M9", 309.116, 66.080],
    ["M9", 309.116, 68.080],
    ["M9", 309.116, 70.080],
    ["M9", 309.116, 106.080],
    ["M9", 309.116, 108.080],
    ["M9", 309.116, 110.080],
    ["M9", 309.116, 112.080],
    ["M9", 309.116, 114.080],
    ["M9", 309.116, 116.080],
    ["M9", 309.116, 118.080],
    ["M9", 309.116, 120.080],
    ["M9", 309.116, 156.080],
    ["M9", 309.116, 158.080],
    ["M9", 309.116, 160.080],
    ["M9", 309.116, 162.080],
    ["M9", 309.116, 164.080],
    ["M9", 309.116, 166.080],
    ["M9", 309.116, 168.080],
    ["M9", 309.116, 170.080],
    ["M9", 309.116, 206.080],
    ["M9", 309.116, 208.080],
    ["M9", 309.116, 210.080],
    ["M9", 309.116, 212.080],
    ["M9", 309.116, 214.080],
    ["M9", 309.116, 216.080],
    ["M9", 309.116, 218.080],
    ["M9", 309.116, 220.080],
    ["M9", 309.116, 256.080],
    ["M9", 309.116, 258.080],
    ["M9", 309.116, 260.080],
    ["M9", 309.116, 262.080],
    ["M9", 309.116, 264.080],
    ["M9", 309.116, 266.080],
    ["M9", 309.116, 268.080],
    ["M9", 309.116, 270.080],
    ["M9", 309.116, 306.080],
    ["M9", 309.116, 308.080],
    ["M9", 309.116, 310.080],
    ["M9", 309.116, 312.080],
    ["M9", 309.116, 314.080],
    ["M9", 309.116, 316.080],
    ["M9", 309.116, 318.080],
    ["M9", 309.116, 320.080],
    ["M9", 359.116, 6.080],
    ["M9", 359.116, 8.080],
    ["M9", 359.116, 10.080],
    ["M9", 359.116, 12.080],
    ["M9", 359.116, 14.080],
    ["M9", 359.116, 16.080],
    ["M9", 359.116, 18.080],
    ["M9", 359.116, 20.080],
    ["M9", 359.116, 56.080],
    ["M9", 359.116, 58.080],
    ["M9", 359.116, 60.080],
    ["M9", 359.116, 62.080],
    ["M9", 359.116, 64.080],
    ["M9", 359.116, 66.080],
    ["M9", 359.116, 68.080],
    ["M9", 359.116, 70.080],
    ["M9", 359.116, 106.080],
    ["M9", 359.116, 108.080],
    ["M9", 359.116, 110.080],
    ["M9", 359.116, 112.080],
    ["M9", 359.116, 114.080],
    ["M9", 359.116, 116.080],
    ["M9", 359.116, 118.080],
    ["M9", 359.116, 120.080],
    ["M9", 359.116, 156.080],
    ["M9", 359.116, 158.080],
    ["M9", 359.116, 160.080],
    ["M9", 359.116, 162.080],
    ["M9", 359.116, 164.080],
    ["M9", 359.116, 166.080],
    ["M9", 359.116, 168.080],
    ["M9", 359.116, 170.080],
    ["M9", 359.116, 206.080],
    ["M9", 359.116, 208.080],
    ["M9", 359.116, 210.080],
    ["M9", 359.116, 212.080],
    ["M9", 359.116, 214.080],
    ["M9", 359.116, 216.080],
    ["M9", 359.116, 218.080],
    ["M9", 359.116, 220.080],
    ["M9", 359.116, 256.080],
    ["M9", 359.116, 258.080],
    ["M9", 359.116, 260.080],
    ["M9", 359.116, 262.080],
    ["M9", 359.116, 264.080],
    ["M9", 359.116, 266.080],
    ["M9", 359.116, 268.080],
    ["M9", 359.116, 270.080],
    ["M9", 359.116, 306.080],
    ["M9", 359.116, 308.080],
    ["M9", 359.116, 310.080],
    ["M9", 359.116, 312.080],
    ["M9", 359.116, 314.080],
    ["M9", 359.116, 316.080],
    ["M9", 359.116, 318.080],
    ["M9", 359.116, 320.080],
    ["M9", 409.116, 6.080],
    ["M9", 409.116, 8.080],
    ["M9", 409.116, 10.080],
    ["M9", 409.116, 12.080],
    ["M9", 409.116, 14.080],
    ["M9", 409.116, 16.080],
    ["M9", 409.116, 18.080],
    ["M9", 409.116, 20.080],
    ["M9", 409.116, 56.080],
    ["M9", 409.116, 58.080],
    ["M9", 409.116, 60.080],
    ["M9", 409.116, 62.080],
    ["M9", 409.116, 64.080],
    ["M9", 409.116, 66.080],
    ["M9", 409.116, 68.080],
    ["M9", 409.116, 70.080],
    ["M9", 409.116, 106.080],
    ["M9", 409.116, 108.080],
    ["M9", 409.116, 110.080],
    ["M9", 409.116, 112.080],
    ["M9", 409.116, 114.080],
    ["M9", 409.116, 116.080],
    ["M9", 409.116, 118.080],
    ["M9", 409.116, 120.080],
    ["M9", 409.116, 156.080],
    ["M9", 409.116, 158.080],
    ["M9", 409.116, 160.080],
    ["M9", 409.116, 162.080],
    ["M9", 409.116, 164.080],
    ["M9", 409.116, 166.080],
    ["M9", 409.116, 168.080],
    ["M9", 409.116, 170.080],
    ["M9", 409.116, 206.080],
    ["M9", 409.116, 208.080],
    ["M9", 409.116, 210.080],
    ["M9", 409.116, 212.080],
    ["M9", 409.116, 214.080],
    ["M9", 409.116, 216.080],
    ["M9", 409.116, 218.080],
    ["M9", 409.116, 220.080],
    ["M9", 409.116, 256.080],
    ["M9", 409.116, 258.080],
    ["M9", 409.116, 260.080],
    ["M9", 409.116, 262.080],
    ["M9", 409.116, 264.080],
    ["M9", 409.116, 266.080],
    ["M9", 409.116, 268.080],
    ["M9", 409.116, 270.080],
    ["M9", 409.116, 306.080],
    ["M9", 409.116, 308.080],
    ["M9", 409.116, 310.080],
    ["M9", 409.116, 312.080],
    ["M9", 409.116, 314.080],
    ["M9", 409.116, 316.080],
    ["M9", 409.116, 318.080],
    ["M9", 409.116, 320.080],
]
sources.VSS = [
    ["M9", 34.116, 31.080],
    ["M9", 34.116, 33.080],
    ["M9", 34.116, 35.080],
    ["M9", 34.116, 37.080],
    ["M9", 34.116, 39.080],
    ["M9", 34.116, 41.080],
    ["M9", 34.116, 43.080],
    ["M9", 34.116, 45.080],
    ["M9", 34.116, 81.080],
    ["M9", 34.116, 83.080],
    ["M9", 34.116, 85.080],
    ["M9", 34.116, 87.080],
    ["M9", 34.116, 89.080],
    ["M9", 34.116, 91.080],
    ["M9", 34.116, 93.080],
    ["M9", 34.116, 95.080],
    ["M9", 34.116, 131.080],
    ["M9", 34.116, 133.080],
    ["M9", 34.116, 135.080],
    ["M9", 34.116, 137.080],
    ["M9", 34.116, 139.080],
    ["M9", 34.116, 141.080],
    ["M9", 34.116, 143.080],
    ["M9", 34.116, 145.080],
    ["M9", 34.116, 181.080],
    ["M9", 34.116, 183.080],
    ["M9", 34.116, 185.080],
    ["M9", 34.116, 187.080],
    ["M9", 34.116, 189.080],
    ["M9", 34.116, 191.080],
    ["M9", 34.116, 193.080],
    ["M9", 34.116, 195.080],
    ["M9", 34.116, 231.080],
    ["M9", 34.116, 233.080],
    ["M9", 34.116, 235.080],
    ["M9", 34.116, 237.080],
    ["M9", 34.116, 239.080],
    ["M9", 34.116, 241.080],
    ["M9", 34.116, 243.080],
    ["M9", 34.116, 245.080],
    ["M9", 34.116, 281.080],
    ["M9", 34.116, 283.080],
    ["M9", 34.116, 285.080],
    ["M9", 34.116, 287.080],
    ["M9", 34.116, 289.080],
    ["M9", 34.116, 291.080],
    ["M9", 34.116, 293.080],
    ["M9", 34.116, 295.080],
    ["M9", 84.116, 31.080],
    ["M9", 84.116, 33.080],
    ["M9", 84.116, 35.080],
    ["M9", 84.116, 37.080],
    ["M9", 84.116, 39.080],
    ["M9", 84.116, 41.080],
    ["M9", 84.116, 43.080],
    ["M9", 84.116, 45.080],
    ["M9", 84.116, 81.080],
    ["M9", 84.116, 83.080],
    ["M9", 84.116, 85.080],
    ["M9", 84.116, 87.080],
    ["M9", 84.116, 89.080],
    ["M9", 84.116, 91.080],
    ["M9", 84.116, 93.080],
    ["M9", 84.116, 95.080],
    ["M9", 84.116, 131.080],
    ["M9", 84.116, 133.080],
    ["M9", 84.116, 135.080],
    ["M9", 84.116, 137.080],
    ["M9", 84.116, 139.080],
    ["M9", 84.116, 141.080],
    ["M9", 84.116, 143.080],
    ["M9", 84.116, 145.080],
    ["M9", 84.116, 181.080],
    ["M9", 84.116, 183.080],
    ["M9", 84.116, 185.080],
    ["M9", 84.116, 187.080],
    ["M9", 84.116, 189.080],
    ["M9", 84.116, 191.080],
    ["M9", 84.116, 193.080],
    ["M9", 84.116, 195.080],
    ["M9", 84.116, 231.080],
    ["M9", 84.116, 233.080],
    ["M9", 84.116, 235.080],
    ["M9", 84.116, 237.080],
    ["M9", 84.116, 239.080],
    ["M9", 84.116, 241.080],
    ["M9", 84.116, 243.080],
    ["M9", 84.116, 245.080],
    ["M9", 84.116, 281.080],
    ["M9", 84.116, 283.080],
    ["M9", 84.116, 285.080],
    ["M9", 84.116, 287.080],
    ["M9", 84.116, 289.080],
    ["M9", 84.116, 291.080],
    ["M9", 84.116, 293.080],
    ["M9", 84.116, 295.080],
    ["M9", 134.116, 31.080],
    ["M9", 134.116, 33.080],
    ["M9", 134.116, 35.080],
    ["M9", 134.116, 37.080],
    ["M9", 134.116, 39.080],
    ["M9", 134.116, 41.080],
    ["M9", 134.116, 43.080],
    ["M9", 134.116, 45.080],
    ["M9", 134.116, 81.080],
    ["M9", 134.116, 83.080],
    ["M9", 134.116, 85.080],
    ["M9", 134.116, 87.080],
    ["M9", 134.116, 89.080],
    ["M9", 134.116, 91.080],
    ["M9", 134.116, 93.080],
    ["M9", 134.116, 95.080],
    ["M9", 134.116, 131.080],
    ["M9", 134.116, 133.080],
    ["M9", 134.116, 135.080],
    ["M9", 134.116, 137.080],
    ["M9", 134.116, 139.080],
    ["M9", 134.116, 141.080],
    ["M9", 134.116, 143.080],
    ["M9", 134.116, 145.080],
    ["M9", 134.116, 181.080],
    ["M9", 134.116, 183.080],
    ["M9", 134.116, 185.080],
    ["M9", 134.116, 187.080],
    ["M9", 134.116, 189.080],
    ["M9", 134.116, 191.080],
    ["M9", 134.116, 193.080],
    ["M9", 134.116, 195.080],
    ["M9", 134.116, 231.080],
    ["M9", 134.116, 233.080],
    ["M9", 134.116, 235.080],
    ["M9", 134.116, 237.080],
    ["M9", 134.116, 239.080],
    ["M9", 134.116, 241.080],
    ["M9", 134.116, 243.080],
    ["M9", 134.116, 245.080],
    ["M9", 134.116, 281.080],
    ["M9", 134.116, 283.080],
    ["M9", 134.116, 285.080],
    ["M9", 134.116, 287.080],
    ["M9", 134.116, 289.080],
    ["M9", 134.116, 291.080],
    ["M9", 134.116, 293.080],
    ["M9", 134.116, 295.080],
    ["M9", 184.116, 31.080],
    ["M9", 184.116, 33.080],
    ["M9", 184.116, 35.080],
    ["M9", 184.116, 37.080],
    ["M9", 184.116, 39.080],
    ["M9", 184.116, 41.080],
    ["M9", 184.116, 43.080],
    ["M9", 184.116, 45.080],
    ["M9", 184.116, 81.080],
    ["M9", 184.116, 83.080],
    ["M9", 184.116, 85.080],
    ["M9", 184.116, 87.080],
    ["M9", 184.116, 89.080],
    ["M9", 184.116, 91.080],
    ["M9", 184.116, 93.080],
    ["M9", 184.116, 95.080],
    ["M9", 184.116, 131.080],
    ["M9", 184.116, 133.080],
    ["M9", 184.116, 135.080],
    ["M9", 184.116, 137.080],
    ["M9", 184.116, 139.080],
    ["M9", 184.116, 141.080],
    ["M9", 184.116, 143.080],
    ["M9", 184.116, 145.080],
    ["M9", 184.116, 181.080],
    ["M9", 184.116, 183.080],
    ["M9", 184.116, 185.080],
    ["M9", 184.116, 187.080],
    ["M9", 184.116, 189.080],
    ["M9", 184.116, 191.080],
    ["M9", 184.116, 193.080],
    ["M9", 184.116, 195.080],
    ["M9", 184.116, 231.080],
    ["M9", 184.116, 233.080],
    ["M9", 184.116, 235.080],
    ["M9", 184.116, 237.080],
    ["M9", 184.116, 239.080],
    ["M9", 184.116, 241.080],
    ["M9", 184.116, 243.080],
    ["M9", 184.116, 245.080],
    ["M9", 184.116, 281.080],
    ["M9", 184.116, 283.080],
    ["M9", 184.116, 285.080],
    ["M9", 184.116, 287.080],
    ["M9", 184.116, 289.080],
    ["M9", 184.116, 291.080],
    ["M9", 184.116, 293.080],
    ["M9", 184.116, 295.080],
    ["M9", 234.116, 31.080],
    ["M9", 234.116, 33.080],
    ["M9", 234.116, 35.080],
    ["M9", 234.116, 37.080],
    ["M9", 234.116, 39.080],
    ["M9", 234.116, 41.080],
    ["M9", 234.116, 43.080],
    ["M9", 234.116, 45.080],
    ["M9", 234.116, 81.080],
    ["M9", 234.116, 83.080],
    ["M9", 234.116, 85.080],
    ["M9", 234.116, 87.080],
    ["M9", 234.116, 89.080],
    ["M9", 234.116, 91.080],
    ["M9", 234.116, 93.080],
    ["M9", 234.116, 95.080],
    ["M9", 234.116, 131.080],
    ["M9", 234.116, 133.080],
    ["M9", 234.116, 135.080],
    ["M9", 234.116, 137.080],
    ["M9", 234.116, 139.080],
    ["M9", 234.116, 141.080],
    ["M9", 234.116, 143.080],
    ["M9", 234.116, 145.080],
    ["M9", 234.116, 181.080],
    ["M9", 234.116, 183.080],
    ["M9", 234.116, 185.080],
    ["M9", 234.116, 187.080],
    ["M9", 234.116, 189.080],
    ["M9", 234.116, 191.080],
    ["M9", 234.116, 193.080],
    ["M9", 234.116, 195.080],
    ["M9", 234.116, 231.080],
    ["M9", 234.116, 233.080],
    ["M9", 234.116, 235.080],
    ["M9", 234.116, 237.080],
    ["M9", 234.116, 239.080],
    ["M9", 234.116, 241.080],
    ["M9", 234.116, 243.080],
    ["M9", 234.116, 245.080],
    ["M9", 234.116, 281.080],
    ["M9", 234.116, 283.080],
    ["M9", 234.116, 285.080],
    ["M9", 234.116, 287.080],
    ["M9", 234.116, 289.080],
    ["M9", 234.116, 291.080],
    ["M9", 234.116, 293.080],
    ["M9", 234.116, 295.080],
    ["M9", 284.116, 31.080],
    ["M9", 284.116, 33.080],
    ["M9", 284.116, 35.080],
    ["M9", 284.116, 37.080],
    ["M9", 284.116, 39.080],
    ["M9", 284.116, 41.080],
    ["M9", 284.116, 43.080],
    ["M9", 284.116, 45.080],
    ["M9", 284.116, 81.080],
    ["M9", 284.116, 83.080],
    ["M9", 284.116, 85.080],
    ["M9", 284.116, 87.080],
    ["M9", 284.116, 89.080],
    ["M9", 284.116, 91.080],
    ["M9", 284.116, 93.080],
    ["M9", 284.116, 95.080],
    ["M9", 284.116, 131.080],
    ["M9", 284.116, 133.080],
    ["M9", 284.116, 135.080],
    ["M9", 284.116, 137.080],
    ["M9", 284.116, 139.080],
    ["M9", 284.116, 141.080],
    ["M9", 284.116, 143.080],
    ["M9", 284.116, 145.080],
    ["M9", 284.116, 181.080],
    ["M9", 284.116, 183.080],
    ["M9", 284.116, 185.080],
    ["M9", 284.116, 187.080],
    ["M9", 284.116, 189.080],
    ["M9", 284.116, 191.080],
    ["M9", 284.116, 193.080],
    ["M9", 284.116, 195.080],
    ["M9", 284.116, 231.080],
    ["M9", 284.116, 233.080],
    ["M9", 284.116, 235.080],
    ["M9", 284.116, 237.080],
    ["M9", 284.116, 239.080],
    ["M9", 284.116, 241.080],
    ["M9", 284.116, 243.080],
    ["M9", 284.116, 245.080],
    ["M9", 284.116, 281.080],
    ["M9", 284.116, 283.080],
    ["M9", 284.116, 285.080],
    ["M9", 284.116, 287.080],
    ["M9", 284.116, 289.080],
    ["M9", 284.116, 291.080],
    ["M9", 284.116, 293.080],
    ["M9", 284.116, 295.080],
    ["M9", 334.116, 31.080],
    ["M9", 334.116, 33.080],
    ["M9", 334.116, 35.080],
    ["M9", 334.116, 37.080],
    ["M9", 334.116, 39.080],
    ["M9", 334.116, 41.080],
    ["M9", 334.116, 43.080],
    ["M9", 334.116, 45.080],
    ["M9", 334.116, 81.080],
    ["M9", 334.116, 83.080],
    ["M9", 334.116, 85.080],
    ["M9", 334.116, 87.080],
    ["M9", 334.116, 89.080],
    ["M9", 334.116, 91.080],
    ["M9", 334.116, 93.080],
    ["M9", 334.116, 95.080],
    ["M9", 334.116, 131.080],
    ["M9", 334.116, 133.080],
    ["M9", 334.116, 135.080],
    ["M9", 334.116, 137.080],
    ["M9", 334.116, 139.080],
    ["M9", 334.116, 141.080],
    ["M9", 334.116, 143.080],
    ["M9", 334.116, 145.080],
    ["M9", 334.116, 181.080],
    ["M9", 334.116, 183.080],
    ["M9", 334.116, 185.080],
    ["M9", 334.116, 187.080],
    ["M9", 334.116, 189.080],
    ["M9", 334.116, 191.080],
    ["M9", 334.116, 193.080],
    ["M9", 334.116, 195.080],
    ["M9", 334.116, 231.080],
    ["M9", 334.116, 233.080],
    ["M9", 334.116, 235.080],
    ["M9", 334.116, 237.080],
    ["M9", 334.116, 239.080],
    ["M9", 334.116, 241.080],
    ["M9", 334.116, 243.080],
    ["M9", 334.116, 245.080],
    ["M9", 334.116, 281.080],
    ["M9", 334.116, 283.080],
    ["M9", 334.116, 285.080],
    ["M9", 334.116, 287.080],
    ["M9", 334.116, 289.080],
    ["M9", 334.116, 291.080],
    ["M9", 334.116, 293.080],
    ["M9", 334.116, 295.080],
    ["M9", 384.116, 31.080],
    ["M9", 384.116, 33.080],
    ["M9", 384.116, 35.080],
    ["M9", 384.116, 37.080],
    ["M9", 384.116, 39.080],
    ["M9", 384.116, 41.080],
    ["M9", 384.116, 43.080],
    ["M9", 384.116, 45.080],
    ["M9", 384.116, 81.080],
    ["M9", 384.116, 83.080],
    ["M9", 384.116, 85.080],
    ["M9", 384.116, 87.080],
    ["M9", 384.116, 89.080],
    ["M9", 384.116, 91.080],
    ["M9", 384.116, 93.080],
    ["M9", 384.116, 95.080],
    ["M9", 384.116, 131.080],
    ["M9", 384.116, 133.080],
    ["M9", 384.116, 135.080],
    ["M9", 384.116, 137.080],
    ["M9", 384.116, 139.080],
    ["M9", 384.116, 141.080],
    ["M9", 384.116, 143.080],
    ["M9", 384.116, 145.080],
    ["M9", 384.116, 181.080],
    ["M9", 384.116, 183.080],
    ["M9", 384.116, 185.080],
    ["M9", 384.116, 187.080],
    ["M9", 384.116, 189.080],
    ["M9", 384.116, 191.080],
    ["M9", 384.116, 193.080],
    ["M9", 384.116, 195.080],
    ["M9", 384.116, 231.080],
    ["M9", 384.116, 233.080],
    ["M9", 384.116, 235.080],
    ["M9", 384.116, 237.080],
    ["M9", 384.116, 239.080],
    ["M9", 384.116, 241.080],
    ["M9", 384.116, 243.080],
    ["M9", 384.116, 245.080],
    ["M9", 384.116, 281.080],
    ["M9", 384.116, 283.080],
    ["M9", 384.116, 285.080],
    ["M9", 384.116, 287.080],
    ["M9", 384.116, 289.080],
    ["M9", 384.116, 291.080],
    ["M9", 384.116, 293.080],
    ["M9", 384.116, 295.080],
    ["M9", 434.116, 31.080],
    ["M9", 434.116, 33.080],
    ["M9", 434.116, 35.080],
    ["M9", 434.116, 37.080],
    ["M9", 434.116, 39.080],
    ["M9", 434.116, 41.080],
    ["M9", 434.116, 43.080],
    ["M9", 434.116, 45.080],
    ["M9", 434.116, 81.080],
    ["M9", 434.116, 83.080],
    ["M9", 434.116, 85.080],
    ["M9", 434.116, 87.080],
    ["M9", 434.116, 89.080],
    ["M9", 434.116, 91.080],
    ["M9", 434.116, 93.080],
    ["M9", 434.116, 95.080],
    ["M9", 434.116, 131.080],
    ["M9", 434.116, 133.080],
    ["M9", 434.116, 135.080],
    ["M9", 434.116, 137.080],
    ["M9", 434.116, 139.080],
    ["M9", 434.116, 141.080],
    ["M9", 434.116, 143.080],
    ["M9", 434.116, 145.080],
    ["M9", 434.116, 181.080],
    ["M9", 434.116, 183.080],
    ["M9", 434.116, 185.080],
    ["M9", 434.116, 187.080],
    ["M9", 434.116, 189.080],
    ["M9", 434.116, 191.080],
    ["M9", 434.116, 193.080],
    ["M9", 434.116, 195.080],
    ["M9", 434.116, 231.080],
    ["M9", 434.116, 233.080],
    ["M9", 434.116, 235.080],
    ["M9", 434.116, 237.080],
    ["M9", 434.116, 239.080],
    ["M9", 434.116, 241.080],
    ["M9", 434.116, 243.080],
    ["M9", 434.116, 245.080],
    ["M9", 434.116, 281.080],
    ["M9", 434.116, 283.080],
    ["M9", 434.116, 285.080],
    ["M9", 434.116, 287.080],
    ["M9", 434.116, 289.080],
    ["M9", 434.116, 291.080],
    ["M9", 434.116, 293.080],
    ["M9", 434.116, 295.080],
]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
    "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
    "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
    "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
    "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
    "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "FRAG_RESERVE is the only writable field, so write data bits 31 to 3 are never read"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asynchronous resets, released through two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request*", "u_core_regs.acknowledge*"]
reason = "four-phase request and acknowledge between pclk and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.index_q", "u_apb_regs.write_q", "u_apb_regs.wdata_q", "u_core_regs.response_q"]
reason = "register index, write flag and write data held while the request is high, read data held while the acknowledge is high"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

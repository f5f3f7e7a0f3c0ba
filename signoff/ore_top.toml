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
    ["M9", 9.116, 10.400],
    ["M9", 9.116, 12.400],
    ["M9", 9.116, 14.400],
    ["M9", 9.116, 16.400],
    ["M9", 9.116, 18.400],
    ["M9", 9.116, 20.400],
    ["M9", 9.116, 22.400],
    ["M9", 9.116, 24.400],
    ["M9", 9.116, 60.400],
    ["M9", 9.116, 62.400],
    ["M9", 9.116, 64.400],
    ["M9", 9.116, 66.400],
    ["M9", 9.116, 68.400],
    ["M9", 9.116, 70.400],
    ["M9", 9.116, 72.400],
    ["M9", 9.116, 74.400],
    ["M9", 9.116, 110.400],
    ["M9", 9.116, 112.400],
    ["M9", 9.116, 114.400],
    ["M9", 9.116, 116.400],
    ["M9", 9.116, 118.400],
    ["M9", 9.116, 120.400],
    ["M9", 9.116, 122.400],
    ["M9", 9.116, 124.400],
    ["M9", 9.116, 160.400],
    ["M9", 9.116, 162.400],
    ["M9", 9.116, 164.400],
    ["M9", 9.116, 166.400],
    ["M9", 9.116, 168.400],
    ["M9", 9.116, 170.400],
    ["M9", 9.116, 172.400],
    ["M9", 9.116, 174.400],
    ["M9", 9.116, 210.400],
    ["M9", 9.116, 212.400],
    ["M9", 9.116, 214.400],
    ["M9", 9.116, 216.400],
    ["M9", 9.116, 218.400],
    ["M9", 9.116, 220.400],
    ["M9", 9.116, 222.400],
    ["M9", 9.116, 224.400],
    ["M9", 9.116, 260.400],
    ["M9", 9.116, 262.400],
    ["M9", 9.116, 264.400],
    ["M9", 9.116, 266.400],
    ["M9", 9.116, 268.400],
    ["M9", 9.116, 270.400],
    ["M9", 9.116, 272.400],
    ["M9", 9.116, 274.400],
    ["M9", 9.116, 310.400],
    ["M9", 9.116, 312.400],
    ["M9", 9.116, 314.400],
    ["M9", 9.116, 316.400],
    ["M9", 9.116, 318.400],
    ["M9", 9.116, 320.400],
    ["M9", 9.116, 322.400],
    ["M9", 9.116, 324.400],
    ["M9", 59.116, 10.400],
    ["M9", 59.116, 12.400],
    ["M9", 59.116, 14.400],
    ["M9", 59.116, 16.400],
    ["M9", 59.116, 18.400],
    ["M9", 59.116, 20.400],
    ["M9", 59.116, 22.400],
    ["M9", 59.116, 24.400],
    ["M9", 59.116, 60.400],
    ["M9", 59.116, 62.400],
    ["M9", 59.116, 64.400],
    ["M9", 59.116, 66.400],
    ["M9", 59.116, 68.400],
    ["M9", 59.116, 70.400],
    ["M9", 59.116, 72.400],
    ["M9", 59.116, 74.400],
    ["M9", 59.116, 110.400],
    ["M9", 59.116, 112.400],
    ["M9", 59.116, 114.400],
    ["M9", 59.116, 116.400],
    ["M9", 59.116, 118.400],
    ["M9", 59.116, 120.400],
    ["M9", 59.116, 122.400],
    ["M9", 59.116, 124.400],
    ["M9", 59.116, 160.400],
    ["M9", 59.116, 162.400],
    ["M9", 59.116, 164.400],
    ["M9", 59.116, 166.400],
    ["M9", 59.116, 168.400],
    ["M9", 59.116, 170.400],
    ["M9", 59.116, 172.400],
    ["M9", 59.116, 174.400],
    ["M9", 59.116, 210.400],
    ["M9", 59.116, 212.400],
    ["M9", 59.116, 214.400],
    ["M9", 59.116, 216.400],
    ["M9", 59.116, 218.400],
    ["M9", 59.116, 220.400],
    ["M9", 59.116, 222.400],
    ["M9", 59.116, 224.400],
    ["M9", 59.116, 260.400],
    ["M9", 59.116, 262.400],
    ["M9", 59.116, 264.400],
    ["M9", 59.116, 266.400],
    ["M9", 59.116, 268.400],
    ["M9", 59.116, 270.400],
    ["M9", 59.116, 272.400],
    ["M9", 59.116, 274.400],
    ["M9", 59.116, 310.400],
    ["M9", 59.116, 312.400],
    ["M9", 59.116, 314.400],
    ["M9", 59.116, 316.400],
    ["M9", 59.116, 318.400],
    ["M9", 59.116, 320.400],
    ["M9", 59.116, 322.400],
    ["M9", 59.116, 324.400],
    ["M9", 109.116, 10.400],
    ["M9", 109.116, 12.400],
    ["M9", 109.116, 14.400],
    ["M9", 109.116, 16.400],
    ["M9", 109.116, 18.400],
    ["M9", 109.116, 20.400],
    ["M9", 109.116, 22.400],
    ["M9", 109.116, 24.400],
    ["M9", 109.116, 60.400],
    ["M9", 109.116, 62.400],
    ["M9", 109.116, 64.400],
    ["M9", 109.116, 66.400],
    ["M9", 109.116, 68.400],
    ["M9", 109.116, 70.400],
    ["M9", 109.116, 72.400],
    ["M9", 109.116, 74.400],
    ["M9", 109.116, 110.400],
    ["M9", 109.116, 112.400],
    ["M9", 109.116, 114.400],
    ["M9", 109.116, 116.400],
    ["M9", 109.116, 118.400],
    ["M9", 109.116, 120.400],
    ["M9", 109.116, 122.400],
    ["M9", 109.116, 124.400],
    ["M9", 109.116, 160.400],
    ["M9", 109.116, 162.400],
    ["M9", 109.116, 164.400],
    ["M9", 109.116, 166.400],
    ["M9", 109.116, 168.400],
    ["M9", 109.116, 170.400],
    ["M9", 109.116, 172.400],
    ["M9", 109.116, 174.400],
    ["M9", 109.116, 210.400],
    ["M9", 109.116, 212.400],
    ["M9", 109.116, 214.400],
    ["M9", 109.116, 216.400],
    ["M9", 109.116, 218.400],
    ["M9", 109.116, 220.400],
    ["M9", 109.116, 222.400],
    ["M9", 109.116, 224.400],
    ["M9", 109.116, 260.400],
    ["M9", 109.116, 262.400],
    ["M9", 109.116, 264.400],
    ["M9", 109.116, 266.400],
    ["M9", 109.116, 268.400],
    ["M9", 109.116, 270.400],
    ["M9", 109.116, 272.400],
    ["M9", 109.116, 274.400],
    ["M9", 109.116, 310.400],
    ["M9", 109.116, 312.400],
    ["M9", 109.116, 314.400],
    ["M9", 109.116, 316.400],
    ["M9", 109.116, 318.400],
    ["M9", 109.116, 320.400],
    ["M9", 109.116, 322.400],
    ["M9", 109.116, 324.400],
    ["M9", 159.116, 10.400],
    ["M9", 159.116, 12.400],
    ["M9", 159.116, 14.400],
    ["M9", 159.116, 16.400],
    ["M9", 159.116, 18.400],
    ["M9", 159.116, 20.400],
    ["M9", 159.116, 22.400],
    ["M9", 159.116, 24.400],
    ["M9", 159.116, 60.400],
    ["M9", 159.116, 62.400],
    ["M9", 159.116, 64.400],
    ["M9", 159.116, 66.400],
    ["M9", 159.116, 68.400],
    ["M9", 159.116, 70.400],
    ["M9", 159.116, 72.400],
    ["M9", 159.116, 74.400],
    ["M9", 159.116, 110.400],
    ["M9", 159.116, 112.400],
    ["M9", 159.116, 114.400],
    ["M9", 159.116, 116.400],
    ["M9", 159.116, 118.400],
    ["M9", 159.116, 120.400],
    ["M9", 159.116, 122.400],
    ["M9", 159.116, 124.400],
    ["M9", 159.116, 160.400],
    ["M9", 159.116, 162.400],
    ["M9", 159.116, 164.400],
    ["M9", 159.116, 166.400],
    ["M9", 159.116, 168.400],
    ["M9", 159.116, 170.400],
    ["M9", 159.116, 172.400],
    ["M9", 159.116, 174.400],
    ["M9", 159.116, 210.400],
    ["M9", 159.116, 212.400],
    ["M9", 159.116, 214.400],
    ["M9", 159.116, 216.400],
    ["M9", 159.116, 218.400],
    ["M9", 159.116, 220.400],
    ["M9", 159.116, 222.400],
    ["M9", 159.116, 224.400],
    ["M9", 159.116, 260.400],
    ["M9", 159.116, 262.400],
    ["M9", 159.116, 264.400],
    ["M9", 159.116, 266.400],
    ["M9", 159.116, 268.400],
    ["M9", 159.116, 270.400],
    ["M9", 159.116, 272.400],
    ["M9", 159.116, 274.400],
    ["M9", 159.116, 310.400],
    ["M9", 159.116, 312.400],
    ["M9", 159.116, 314.400],
    ["M9", 159.116, 316.400],
    ["M9", 159.116, 318.400],
    ["M9", 159.116, 320.400],
    ["M9", 159.116, 322.400],
    ["M9", 159.116, 324.400],
    ["M9", 209.116, 10.400],
    ["M9", 209.116, 12.400],
    ["M9", 209.116, 14.400],
    ["M9", 209.116, 16.400],
    ["M9", 209.116, 18.400],
    ["M9", 209.116, 20.400],
    ["M9", 209.116, 22.400],
    ["M9", 209.116, 24.400],
    ["M9", 209.116, 60.400],
    ["M9", 209.116, 62.400],
    ["M9", 209.116, 64.400],
    ["M9", 209.116, 66.400],
    ["M9", 209.116, 68.400],
    ["M9", 209.116, 70.400],
    ["M9", 209.116, 72.400],
    ["M9", 209.116, 74.400],
    ["M9", 209.116, 110.400],
    ["M9", 209.116, 112.400],
    ["M9", 209.116, 114.400],
    ["M9", 209.116, 116.400],
    ["M9", 209.116, 118.400],
    ["M9", 209.116, 120.400],
    ["M9", 209.116, 122.400],
    ["M9", 209.116, 124.400],
    ["M9", 209.116, 160.400],
    ["M9", 209.116, 162.400],
    ["M9", 209.116, 164.400],
    ["M9", 209.116, 166.400],
    ["M9", 209.116, 168.400],
    ["M9", 209.116, 170.400],
    ["M9", 209.116, 172.400],
    ["M9", 209.116, 174.400],
    ["M9", 209.116, 210.400],
    ["M9", 209.116, 212.400],
    ["M9", 209.116, 214.400],
    ["M9", 209.116, 216.400],
    ["M9", 209.116, 218.400],
    ["M9", 209.116, 220.400],
    ["M9", 209.116, 222.400],
    ["M9", 209.116, 224.400],
    ["M9", 209.116, 260.400],
    ["M9", 209.116, 262.400],
    ["M9", 209.116, 264.400],
    ["M9", 209.116, 266.400],
    ["M9", 209.116, 268.400],
    ["M9", 209.116, 270.400],
    ["M9", 209.116, 272.400],
    ["M9", 209.116, 274.400],
    ["M9", 209.116, 310.400],
    ["M9", 209.116, 312.400],
    ["M9", 209.116, 314.400],
    ["M9", 209.116, 316.400],
    ["M9", 209.116, 318.400],
    ["M9", 209.116, 320.400],
    ["M9", 209.116, 322.400],
    ["M9", 209.116, 324.400],
    ["M9", 259.116, 10.400],
    ["M9", 259.116, 12.400],
    ["M9", 259.116, 14.400],
    ["M9", 259.116, 16.400],
    ["M9", 259.116, 18.400],
    ["M9", 259.116, 20.400],
    ["M9", 259.116, 22.400],
    ["M9", 259.116, 24.400],
    ["M9", 259.116, 60.400],
    ["M9", 259.116, 62.400],
    ["M9", 259.116, 64.400],
    ["M9", 259.116, 66.400],
    ["M9", 259.116, 68.400],
    ["M9", 259.116, 70.400],
    ["M9", 259.116, 72.400],
    ["M9", 259.116, 74.400],
    ["M9", 259.116, 110.400],
    ["M9", 259.116, 112.400],
    ["M9", 259.116, 114.400],
    ["M9", 259.116, 116.400],
    ["M9", 259.116, 118.400],
    ["M9", 259.116, 120.400],
    ["M9", 259.116, 122.400],
    ["M9", 259.116, 124.400],
    ["M9", 259.116, 160.400],
    ["M9", 259.116, 162.400],
    ["M9", 259.116, 164.400],
    ["M9", 259.116, 166.400],
    ["M9", 259.116, 168.400],
    ["M9", 259.116, 170.400],
    ["M9", 259.116, 172.400],
    ["M9", 259.116, 174.400],
    ["M9", 259.116, 210.400],
    ["M9", 259.116, 212.400],
    ["M9", 259.116, 214.400],
    ["M9", 259.116, 216.400],
    ["M9", 259.116, 218.400],
    ["M9", 259.116, 220.400],
    ["M9", 259.116, 222.400],
    ["M9", 259.116, 224.400],
    ["M9", 259.116, 260.400],
    ["M9", 259.116, 262.400],
    ["M9", 259.116, 264.400],
    ["M9", 259.116, 266.400],
    ["M9", 259.116, 268.400],
    ["M9", 259.116, 270.400],
    ["M9", 259.116, 272.400],
    ["M9", 259.116, 274.400],
    ["M9", 259.116, 310.400],
    ["M9", 259.116, 312.400],
    ["M9", 259.116, 314.400],
    ["M9", 259.116, 316.400],
    ["M9", 259.116, 318.400],
    ["M9", 259.116, 320.400],
    ["M9", 259.116, 322.400],
    ["M9", 259.116, 324.400],
    ["M9", 309.116, 10.400],
    ["M9", 309.116, 12.400],
    ["M9", 309.116, 14.400],
    ["M9", 309.116, 16.400],
    ["M9", 309.116, 18.400],
    ["M9", 309.116, 20.400],
    ["M9", 309.116, 22.400],
    ["M9", 309.116, 24.400],
    ["M9", 309.116, 60.400],
    ["M9", 309.116, 62.400],
    ["M9", 309.116, 64.400],
    ["M9", 309.116, 66.400],
    ["M9", 309.116, 68.400],
    ["M9", 309.116, 70.400],
    ["M9", 309.116, 72.400],
    ["M9", 309.116, 74.400],
    ["M9", 309.116, 110.400],
    ["M9", 309.116, 112.400],
    ["M9", 309.116, 114.400],
    ["M9", 309.116, 116.400],
    ["M9", 309.116, 118.400],
    ["M9", 309.116, 120.400],
    ["M9", 309.116, 122.400],
    ["M9", 309.116, 124.400],
    ["M9", 309.116, 160.400],
    ["M9", 309.116, 162.400],
    ["M9", 309.116, 164.400],
    ["M9", 309.116, 166.400],
    ["M9", 309.116, 168.400],
    ["M9", 309.116, 170.400],
    ["M9", 309.116, 172.400],
    ["M9", 309.116, 174.400],
    ["M9", 309.116, 210.400],
    ["M9", 309.116, 212.400],
    ["M9", 309.116, 214.400],
    ["M9", 309.116, 216.400],
    ["M9", 309.116, 218.400],
    ["M9", 309.116, 220.400],
    ["M9", 309.116, 222.400],
    ["M9", 309.116, 224.400],
    ["M9", 309.116, 260.400],
    ["M9", 309.116, 262.400],
    ["M9", 309.116, 264.400],
    ["M9", 309.116, 266.400],
    ["M9", 309.116, 268.400],
    ["M9", 309.116, 270.400],
    ["M9", 309.116, 272.400],
    ["M9", 309.116, 274.400],
    ["M9", 309.116, 310.400],
    ["M9", 309.116, 312.400],
    ["M9", 309.116, 314.400],
    ["M9", 309.116, 316.400],
    ["M9", 309.116, 318.400],
    ["M9", 309.116, 320.400],
    ["M9", 309.116, 322.400],
    ["M9", 309.116, 324.400],
    ["M9", 359.116, 10.400],
    ["M9", 359.116, 12.400],
    ["M9", 359.116, 14.400],
    ["M9", 359.116, 16.400],
    ["M9", 359.116, 18.400],
    ["M9", 359.116, 20.400],
    ["M9", 359.116, 22.400],
    ["M9", 359.116, 24.400],
    ["M9", 359.116, 60.400],
    ["M9", 359.116, 62.400],
    ["M9", 359.116, 64.400],
    ["M9", 359.116, 66.400],
    ["M9", 359.116, 68.400],
    ["M9", 359.116, 70.400],
    ["M9", 359.116, 72.400],
    ["M9", 359.116, 74.400],
    ["M9", 359.116, 110.400],
    ["M9", 359.116, 112.400],
    ["M9", 359.116, 114.400],
    ["M9", 359.116, 116.400],
    ["M9", 359.116, 118.400],
    ["M9", 359.116, 120.400],
    ["M9", 359.116, 122.400],
    ["M9", 359.116, 124.400],
    ["M9", 359.116, 160.400],
    ["M9", 359.116, 162.400],
    ["M9", 359.116, 164.400],
    ["M9", 359.116, 166.400],
    ["M9", 359.116, 168.400],
    ["M9", 359.116, 170.400],
    ["M9", 359.116, 172.400],
    ["M9", 359.116, 174.400],
    ["M9", 359.116, 210.400],
    ["M9", 359.116, 212.400],
    ["M9", 359.116, 214.400],
    ["M9", 359.116, 216.400],
    ["M9", 359.116, 218.400],
    ["M9", 359.116, 220.400],
    ["M9", 359.116, 222.400],
    ["M9", 359.116, 224.400],
    ["M9", 359.116, 260.400],
    ["M9", 359.116, 262.400],
    ["M9", 359.116, 264.400],
    ["M9", 359.116, 266.400],
    ["M9", 359.116, 268.400],
    ["M9", 359.116, 270.400],
    ["M9", 359.116, 272.400],
    ["M9", 359.116, 274.400],
    ["M9", 359.116, 310.400],
    ["M9", 359.116, 312.400],
    ["M9", 359.116, 314.400],
    ["M9", 359.116, 316.400],
    ["M9", 359.116, 318.400],
    ["M9", 359.116, 320.400],
    ["M9", 359.116, 322.400],
    ["M9", 359.116, 324.400],
    ["M9", 409.116, 10.400],
    ["M9", 409.116, 12.400],
    ["M9", 409.116, 14.400],
    ["M9", 409.116, 16.400],
    ["M9", 409.116, 18.400],
    ["M9", 409.116, 20.400],
    ["M9", 409.116, 22.400],
    ["M9", 409.116, 24.400],
    ["M9", 409.116, 60.400],
    ["M9", 409.116, 62.400],
    ["M9", 409.116, 64.400],
    ["M9", 409.116, 66.400],
    ["M9", 409.116, 68.400],
    ["M9", 409.116, 70.400],
    ["M9", 409.116, 72.400],
    ["M9", 409.116, 74.400],
    ["M9", 409.116, 110.400],
    ["M9", 409.116, 112.400],
    ["M9", 409.116, 114.400],
    ["M9", 409.116, 116.400],
    ["M9", 409.116, 118.400],
    ["M9", 409.116, 120.400],
    ["M9", 409.116, 122.400],
    ["M9", 409.116, 124.400],
    ["M9", 409.116, 160.400],
    ["M9", 409.116, 162.400],
    ["M9", 409.116, 164.400],
    ["M9", 409.116, 166.400],
    ["M9", 409.116, 168.400],
    ["M9", 409.116, 170.400],
    ["M9", 409.116, 172.400],
    ["M9", 409.116, 174.400],
    ["M9", 409.116, 210.400],
    ["M9", 409.116, 212.400],
    ["M9", 409.116, 214.400],
    ["M9", 409.116, 216.400],
    ["M9", 409.116, 218.400],
    ["M9", 409.116, 220.400],
    ["M9", 409.116, 222.400],
    ["M9", 409.116, 224.400],
    ["M9", 409.116, 260.400],
    ["M9", 409.116, 262.400],
    ["M9", 409.116, 264.400],
    ["M9", 409.116, 266.400],
    ["M9", 409.116, 268.400],
    ["M9", 409.116, 270.400],
    ["M9", 409.116, 272.400],
    ["M9", 409.116, 274.400],
    ["M9", 409.116, 310.400],
    ["M9", 409.116, 312.400],
    ["M9", 409.116, 314.400],
    ["M9", 409.116, 316.400],
    ["M9", 409.116, 318.400],
    ["M9", 409.116, 320.400],
    ["M9", 409.116, 322.400],
    ["M9", 409.116, 324.400],
]
sources.VSS = [
    ["M9", 34.116, 35.400],
    ["M9", 34.116, 37.400],
    ["M9", 34.116, 39.400],
    ["M9", 34.116, 41.400],
    ["M9", 34.116, 43.400],
    ["M9", 34.116, 45.400],
    ["M9", 34.116, 47.400],
    ["M9", 34.116, 49.400],
    ["M9", 34.116, 85.400],
    ["M9", 34.116, 87.400],
    ["M9", 34.116, 89.400],
    ["M9", 34.116, 91.400],
    ["M9", 34.116, 93.400],
    ["M9", 34.116, 95.400],
    ["M9", 34.116, 97.400],
    ["M9", 34.116, 99.400],
    ["M9", 34.116, 135.400],
    ["M9", 34.116, 137.400],
    ["M9", 34.116, 139.400],
    ["M9", 34.116, 141.400],
    ["M9", 34.116, 143.400],
    ["M9", 34.116, 145.400],
    ["M9", 34.116, 147.400],
    ["M9", 34.116, 149.400],
    ["M9", 34.116, 185.400],
    ["M9", 34.116, 187.400],
    ["M9", 34.116, 189.400],
    ["M9", 34.116, 191.400],
    ["M9", 34.116, 193.400],
    ["M9", 34.116, 195.400],
    ["M9", 34.116, 197.400],
    ["M9", 34.116, 199.400],
    ["M9", 34.116, 235.400],
    ["M9", 34.116, 237.400],
    ["M9", 34.116, 239.400],
    ["M9", 34.116, 241.400],
    ["M9", 34.116, 243.400],
    ["M9", 34.116, 245.400],
    ["M9", 34.116, 247.400],
    ["M9", 34.116, 249.400],
    ["M9", 34.116, 285.400],
    ["M9", 34.116, 287.400],
    ["M9", 34.116, 289.400],
    ["M9", 34.116, 291.400],
    ["M9", 34.116, 293.400],
    ["M9", 34.116, 295.400],
    ["M9", 34.116, 297.400],
    ["M9", 34.116, 299.400],
    ["M9", 84.116, 35.400],
    ["M9", 84.116, 37.400],
    ["M9", 84.116, 39.400],
    ["M9", 84.116, 41.400],
    ["M9", 84.116, 43.400],
    ["M9", 84.116, 45.400],
    ["M9", 84.116, 47.400],
    ["M9", 84.116, 49.400],
    ["M9", 84.116, 85.400],
    ["M9", 84.116, 87.400],
    ["M9", 84.116, 89.400],
    ["M9", 84.116, 91.400],
    ["M9", 84.116, 93.400],
    ["M9", 84.116, 95.400],
    ["M9", 84.116, 97.400],
    ["M9", 84.116, 99.400],
    ["M9", 84.116, 135.400],
    ["M9", 84.116, 137.400],
    ["M9", 84.116, 139.400],
    ["M9", 84.116, 141.400],
    ["M9", 84.116, 143.400],
    ["M9", 84.116, 145.400],
    ["M9", 84.116, 147.400],
    ["M9", 84.116, 149.400],
    ["M9", 84.116, 185.400],
    ["M9", 84.116, 187.400],
    ["M9", 84.116, 189.400],
    ["M9", 84.116, 191.400],
    ["M9", 84.116, 193.400],
    ["M9", 84.116, 195.400],
    ["M9", 84.116, 197.400],
    ["M9", 84.116, 199.400],
    ["M9", 84.116, 235.400],
    ["M9", 84.116, 237.400],
    ["M9", 84.116, 239.400],
    ["M9", 84.116, 241.400],
    ["M9", 84.116, 243.400],
    ["M9", 84.116, 245.400],
    ["M9", 84.116, 247.400],
    ["M9", 84.116, 249.400],
    ["M9", 84.116, 285.400],
    ["M9", 84.116, 287.400],
    ["M9", 84.116, 289.400],
    ["M9", 84.116, 291.400],
    ["M9", 84.116, 293.400],
    ["M9", 84.116, 295.400],
    ["M9", 84.116, 297.400],
    ["M9", 84.116, 299.400],
    ["M9", 134.116, 35.400],
    ["M9", 134.116, 37.400],
    ["M9", 134.116, 39.400],
    ["M9", 134.116, 41.400],
    ["M9", 134.116, 43.400],
    ["M9", 134.116, 45.400],
    ["M9", 134.116, 47.400],
    ["M9", 134.116, 49.400],
    ["M9", 134.116, 85.400],
    ["M9", 134.116, 87.400],
    ["M9", 134.116, 89.400],
    ["M9", 134.116, 91.400],
    ["M9", 134.116, 93.400],
    ["M9", 134.116, 95.400],
    ["M9", 134.116, 97.400],
    ["M9", 134.116, 99.400],
    ["M9", 134.116, 135.400],
    ["M9", 134.116, 137.400],
    ["M9", 134.116, 139.400],
    ["M9", 134.116, 141.400],
    ["M9", 134.116, 143.400],
    ["M9", 134.116, 145.400],
    ["M9", 134.116, 147.400],
    ["M9", 134.116, 149.400],
    ["M9", 134.116, 185.400],
    ["M9", 134.116, 187.400],
    ["M9", 134.116, 189.400],
    ["M9", 134.116, 191.400],
    ["M9", 134.116, 193.400],
    ["M9", 134.116, 195.400],
    ["M9", 134.116, 197.400],
    ["M9", 134.116, 199.400],
    ["M9", 134.116, 235.400],
    ["M9", 134.116, 237.400],
    ["M9", 134.116, 239.400],
    ["M9", 134.116, 241.400],
    ["M9", 134.116, 243.400],
    ["M9", 134.116, 245.400],
    ["M9", 134.116, 247.400],
    ["M9", 134.116, 249.400],
    ["M9", 134.116, 285.400],
    ["M9", 134.116, 287.400],
    ["M9", 134.116, 289.400],
    ["M9", 134.116, 291.400],
    ["M9", 134.116, 293.400],
    ["M9", 134.116, 295.400],
    ["M9", 134.116, 297.400],
    ["M9", 134.116, 299.400],
    ["M9", 184.116, 35.400],
    ["M9", 184.116, 37.400],
    ["M9", 184.116, 39.400],
    ["M9", 184.116, 41.400],
    ["M9", 184.116, 43.400],
    ["M9", 184.116, 45.400],
    ["M9", 184.116, 47.400],
    ["M9", 184.116, 49.400],
    ["M9", 184.116, 85.400],
    ["M9", 184.116, 87.400],
    ["M9", 184.116, 89.400],
    ["M9", 184.116, 91.400],
    ["M9", 184.116, 93.400],
    ["M9", 184.116, 95.400],
    ["M9", 184.116, 97.400],
    ["M9", 184.116, 99.400],
    ["M9", 184.116, 135.400],
    ["M9", 184.116, 137.400],
    ["M9", 184.116, 139.400],
    ["M9", 184.116, 141.400],
    ["M9", 184.116, 143.400],
    ["M9", 184.116, 145.400],
    ["M9", 184.116, 147.400],
    ["M9", 184.116, 149.400],
    ["M9", 184.116, 185.400],
    ["M9", 184.116, 187.400],
    ["M9", 184.116, 189.400],
    ["M9", 184.116, 191.400],
    ["M9", 184.116, 193.400],
    ["M9", 184.116, 195.400],
    ["M9", 184.116, 197.400],
    ["M9", 184.116, 199.400],
    ["M9", 184.116, 235.400],
    ["M9", 184.116, 237.400],
    ["M9", 184.116, 239.400],
    ["M9", 184.116, 241.400],
    ["M9", 184.116, 243.400],
    ["M9", 184.116, 245.400],
    ["M9", 184.116, 247.400],
    ["M9", 184.116, 249.400],
    ["M9", 184.116, 285.400],
    ["M9", 184.116, 287.400],
    ["M9", 184.116, 289.400],
    ["M9", 184.116, 291.400],
    ["M9", 184.116, 293.400],
    ["M9", 184.116, 295.400],
    ["M9", 184.116, 297.400],
    ["M9", 184.116, 299.400],
    ["M9", 234.116, 35.400],
    ["M9", 234.116, 37.400],
    ["M9", 234.116, 39.400],
    ["M9", 234.116, 41.400],
    ["M9", 234.116, 43.400],
    ["M9", 234.116, 45.400],
    ["M9", 234.116, 47.400],
    ["M9", 234.116, 49.400],
    ["M9", 234.116, 85.400],
    ["M9", 234.116, 87.400],
    ["M9", 234.116, 89.400],
    ["M9", 234.116, 91.400],
    ["M9", 234.116, 93.400],
    ["M9", 234.116, 95.400],
    ["M9", 234.116, 97.400],
    ["M9", 234.116, 99.400],
    ["M9", 234.116, 135.400],
    ["M9", 234.116, 137.400],
    ["M9", 234.116, 139.400],
    ["M9", 234.116, 141.400],
    ["M9", 234.116, 143.400],
    ["M9", 234.116, 145.400],
    ["M9", 234.116, 147.400],
    ["M9", 234.116, 149.400],
    ["M9", 234.116, 185.400],
    ["M9", 234.116, 187.400],
    ["M9", 234.116, 189.400],
    ["M9", 234.116, 191.400],
    ["M9", 234.116, 193.400],
    ["M9", 234.116, 195.400],
    ["M9", 234.116, 197.400],
    ["M9", 234.116, 199.400],
    ["M9", 234.116, 235.400],
    ["M9", 234.116, 237.400],
    ["M9", 234.116, 239.400],
    ["M9", 234.116, 241.400],
    ["M9", 234.116, 243.400],
    ["M9", 234.116, 245.400],
    ["M9", 234.116, 247.400],
    ["M9", 234.116, 249.400],
    ["M9", 234.116, 285.400],
    ["M9", 234.116, 287.400],
    ["M9", 234.116, 289.400],
    ["M9", 234.116, 291.400],
    ["M9", 234.116, 293.400],
    ["M9", 234.116, 295.400],
    ["M9", 234.116, 297.400],
    ["M9", 234.116, 299.400],
    ["M9", 284.116, 35.400],
    ["M9", 284.116, 37.400],
    ["M9", 284.116, 39.400],
    ["M9", 284.116, 41.400],
    ["M9", 284.116, 43.400],
    ["M9", 284.116, 45.400],
    ["M9", 284.116, 47.400],
    ["M9", 284.116, 49.400],
    ["M9", 284.116, 85.400],
    ["M9", 284.116, 87.400],
    ["M9", 284.116, 89.400],
    ["M9", 284.116, 91.400],
    ["M9", 284.116, 93.400],
    ["M9", 284.116, 95.400],
    ["M9", 284.116, 97.400],
    ["M9", 284.116, 99.400],
    ["M9", 284.116, 135.400],
    ["M9", 284.116, 137.400],
    ["M9", 284.116, 139.400],
    ["M9", 284.116, 141.400],
    ["M9", 284.116, 143.400],
    ["M9", 284.116, 145.400],
    ["M9", 284.116, 147.400],
    ["M9", 284.116, 149.400],
    ["M9", 284.116, 185.400],
    ["M9", 284.116, 187.400],
    ["M9", 284.116, 189.400],
    ["M9", 284.116, 191.400],
    ["M9", 284.116, 193.400],
    ["M9", 284.116, 195.400],
    ["M9", 284.116, 197.400],
    ["M9", 284.116, 199.400],
    ["M9", 284.116, 235.400],
    ["M9", 284.116, 237.400],
    ["M9", 284.116, 239.400],
    ["M9", 284.116, 241.400],
    ["M9", 284.116, 243.400],
    ["M9", 284.116, 245.400],
    ["M9", 284.116, 247.400],
    ["M9", 284.116, 249.400],
    ["M9", 284.116, 285.400],
    ["M9", 284.116, 287.400],
    ["M9", 284.116, 289.400],
    ["M9", 284.116, 291.400],
    ["M9", 284.116, 293.400],
    ["M9", 284.116, 295.400],
    ["M9", 284.116, 297.400],
    ["M9", 284.116, 299.400],
    ["M9", 334.116, 35.400],
    ["M9", 334.116, 37.400],
    ["M9", 334.116, 39.400],
    ["M9", 334.116, 41.400],
    ["M9", 334.116, 43.400],
    ["M9", 334.116, 45.400],
    ["M9", 334.116, 47.400],
    ["M9", 334.116, 49.400],
    ["M9", 334.116, 85.400],
    ["M9", 334.116, 87.400],
    ["M9", 334.116, 89.400],
    ["M9", 334.116, 91.400],
    ["M9", 334.116, 93.400],
    ["M9", 334.116, 95.400],
    ["M9", 334.116, 97.400],
    ["M9", 334.116, 99.400],
    ["M9", 334.116, 135.400],
    ["M9", 334.116, 137.400],
    ["M9", 334.116, 139.400],
    ["M9", 334.116, 141.400],
    ["M9", 334.116, 143.400],
    ["M9", 334.116, 145.400],
    ["M9", 334.116, 147.400],
    ["M9", 334.116, 149.400],
    ["M9", 334.116, 185.400],
    ["M9", 334.116, 187.400],
    ["M9", 334.116, 189.400],
    ["M9", 334.116, 191.400],
    ["M9", 334.116, 193.400],
    ["M9", 334.116, 195.400],
    ["M9", 334.116, 197.400],
    ["M9", 334.116, 199.400],
    ["M9", 334.116, 235.400],
    ["M9", 334.116, 237.400],
    ["M9", 334.116, 239.400],
    ["M9", 334.116, 241.400],
    ["M9", 334.116, 243.400],
    ["M9", 334.116, 245.400],
    ["M9", 334.116, 247.400],
    ["M9", 334.116, 249.400],
    ["M9", 334.116, 285.400],
    ["M9", 334.116, 287.400],
    ["M9", 334.116, 289.400],
    ["M9", 334.116, 291.400],
    ["M9", 334.116, 293.400],
    ["M9", 334.116, 295.400],
    ["M9", 334.116, 297.400],
    ["M9", 334.116, 299.400],
    ["M9", 384.116, 35.400],
    ["M9", 384.116, 37.400],
    ["M9", 384.116, 39.400],
    ["M9", 384.116, 41.400],
    ["M9", 384.116, 43.400],
    ["M9", 384.116, 45.400],
    ["M9", 384.116, 47.400],
    ["M9", 384.116, 49.400],
    ["M9", 384.116, 85.400],
    ["M9", 384.116, 87.400],
    ["M9", 384.116, 89.400],
    ["M9", 384.116, 91.400],
    ["M9", 384.116, 93.400],
    ["M9", 384.116, 95.400],
    ["M9", 384.116, 97.400],
    ["M9", 384.116, 99.400],
    ["M9", 384.116, 135.400],
    ["M9", 384.116, 137.400],
    ["M9", 384.116, 139.400],
    ["M9", 384.116, 141.400],
    ["M9", 384.116, 143.400],
    ["M9", 384.116, 145.400],
    ["M9", 384.116, 147.400],
    ["M9", 384.116, 149.400],
    ["M9", 384.116, 185.400],
    ["M9", 384.116, 187.400],
    ["M9", 384.116, 189.400],
    ["M9", 384.116, 191.400],
    ["M9", 384.116, 193.400],
    ["M9", 384.116, 195.400],
    ["M9", 384.116, 197.400],
    ["M9", 384.116, 199.400],
    ["M9", 384.116, 235.400],
    ["M9", 384.116, 237.400],
    ["M9", 384.116, 239.400],
    ["M9", 384.116, 241.400],
    ["M9", 384.116, 243.400],
    ["M9", 384.116, 245.400],
    ["M9", 384.116, 247.400],
    ["M9", 384.116, 249.400],
    ["M9", 384.116, 285.400],
    ["M9", 384.116, 287.400],
    ["M9", 384.116, 289.400],
    ["M9", 384.116, 291.400],
    ["M9", 384.116, 293.400],
    ["M9", 384.116, 295.400],
    ["M9", 384.116, 297.400],
    ["M9", 384.116, 299.400],
    ["M9", 434.116, 35.400],
    ["M9", 434.116, 37.400],
    ["M9", 434.116, 39.400],
    ["M9", 434.116, 41.400],
    ["M9", 434.116, 43.400],
    ["M9", 434.116, 45.400],
    ["M9", 434.116, 47.400],
    ["M9", 434.116, 49.400],
    ["M9", 434.116, 85.400],
    ["M9", 434.116, 87.400],
    ["M9", 434.116, 89.400],
    ["M9", 434.116, 91.400],
    ["M9", 434.116, 93.400],
    ["M9", 434.116, 95.400],
    ["M9", 434.116, 97.400],
    ["M9", 434.116, 99.400],
    ["M9", 434.116, 135.400],
    ["M9", 434.116, 137.400],
    ["M9", 434.116, 139.400],
    ["M9", 434.116, 141.400],
    ["M9", 434.116, 143.400],
    ["M9", 434.116, 145.400],
    ["M9", 434.116, 147.400],
    ["M9", 434.116, 149.400],
    ["M9", 434.116, 185.400],
    ["M9", 434.116, 187.400],
    ["M9", 434.116, 189.400],
    ["M9", 434.116, 191.400],
    ["M9", 434.116, 193.400],
    ["M9", 434.116, 195.400],
    ["M9", 434.116, 197.400],
    ["M9", 434.116, 199.400],
    ["M9", 434.116, 235.400],
    ["M9", 434.116, 237.400],
    ["M9", 434.116, 239.400],
    ["M9", 434.116, 241.400],
    ["M9", 434.116, 243.400],
    ["M9", 434.116, 245.400],
    ["M9", 434.116, 247.400],
    ["M9", 434.116, 249.400],
    ["M9", 434.116, 285.400],
    ["M9", 434.116, 287.400],
    ["M9", 434.116, 289.400],
    ["M9", 434.116, 291.400],
    ["M9", 434.116, 293.400],
    ["M9", 434.116, 295.400],
    ["M9", 434.116, 297.400],
    ["M9", 434.116, 299.400],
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

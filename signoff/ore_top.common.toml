# ============================================================================
# ore_top.common.toml    Top-level sign-off settings of both grades
# ============================================================================
#
# One layout of the top serves both speed grades. This part is the same for
# ore_top.toml (800 MHz) and ore_top_1ghz.toml (1 GHz); each of those adds
# its limits, design description, modes and the slice's report of its grade.

patience = 3

# In shift mode the tester drives both clocks from one shift clock in phase.
# The functional mode keeps them apart by its constraints.
related_clocks = [["clk", "pclk"]]

[files]
synth = "build/ore_top/synth.v"
def   = "build/ore_top/final.def"
gds   = "build/ore_top/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points on the M9 straps under the supply bumps, which stand 50 um
# apart with the nets alternating, as the bump script writes them for the
# current die (make top-bumps-check compares).
[power]
sources.VDD = [
    ["M9", 25.238, 8.240],
    ["M9", 25.238, 10.240],
    ["M9", 25.238, 12.240],
    ["M9", 25.238, 14.240],
    ["M9", 25.238, 16.240],
    ["M9", 25.238, 18.240],
    ["M9", 25.238, 20.240],
    ["M9", 25.238, 22.240],
    ["M9", 31.488, 8.240],
    ["M9", 31.488, 10.240],
    ["M9", 31.488, 12.240],
    ["M9", 31.488, 14.240],
    ["M9", 31.488, 16.240],
    ["M9", 31.488, 18.240],
    ["M9", 31.488, 20.240],
    ["M9", 31.488, 22.240],
    ["M9", 25.238, 108.240],
    ["M9", 25.238, 110.240],
    ["M9", 25.238, 112.240],
    ["M9", 25.238, 114.240],
    ["M9", 25.238, 116.240],
    ["M9", 25.238, 118.240],
    ["M9", 25.238, 120.240],
    ["M9", 25.238, 122.240],
    ["M9", 31.488, 108.240],
    ["M9", 31.488, 110.240],
    ["M9", 31.488, 112.240],
    ["M9", 31.488, 114.240],
    ["M9", 31.488, 116.240],
    ["M9", 31.488, 118.240],
    ["M9", 31.488, 120.240],
    ["M9", 31.488, 122.240],
    ["M9", 25.238, 208.240],
    ["M9", 25.238, 210.240],
    ["M9", 25.238, 212.240],
    ["M9", 25.238, 214.240],
    ["M9", 25.238, 216.240],
    ["M9", 25.238, 218.240],
    ["M9", 25.238, 220.240],
    ["M9", 25.238, 222.240],
    ["M9", 31.488, 208.240],
    ["M9", 31.488, 210.240],
    ["M9", 31.488, 212.240],
    ["M9", 31.488, 214.240],
    ["M9", 31.488, 216.240],
    ["M9", 31.488, 218.240],
    ["M9", 31.488, 220.240],
    ["M9", 31.488, 222.240],
    ["M9", 25.238, 308.240],
    ["M9", 25.238, 310.240],
    ["M9", 25.238, 312.240],
    ["M9", 25.238, 314.240],
    ["M9", 25.238, 316.240],
    ["M9", 25.238, 318.240],
    ["M9", 25.238, 320.240],
    ["M9", 25.238, 322.240],
    ["M9", 31.488, 308.240],
    ["M9", 31.488, 310.240],
    ["M9", 31.488, 312.240],
    ["M9", 31.488, 314.240],
    ["M9", 31.488, 316.240],
    ["M9", 31.488, 318.240],
    ["M9", 31.488, 320.240],
    ["M9", 31.488, 322.240],
    ["M9", 75.237, 58.240],
    ["M9", 75.237, 60.240],
    ["M9", 75.237, 62.240],
    ["M9", 75.237, 64.240],
    ["M9", 75.237, 66.240],
    ["M9", 75.237, 68.240],
    ["M9", 75.237, 70.240],
    ["M9", 75.237, 72.240],
    ["M9", 81.487, 58.240],
    ["M9", 81.487, 60.240],
    ["M9", 81.487, 62.240],
    ["M9", 81.487, 64.240],
    ["M9", 81.487, 66.240],
    ["M9", 81.487, 68.240],
    ["M9", 81.487, 70.240],
    ["M9", 81.487, 72.240],
    ["M9", 75.237, 158.240],
    ["M9", 75.237, 160.240],
    ["M9", 75.237, 162.240],
    ["M9", 75.237, 164.240],
    ["M9", 75.237, 166.240],
    ["M9", 75.237, 168.240],
    ["M9", 75.237, 170.240],
    ["M9", 75.237, 172.240],
    ["M9", 81.487, 158.240],
    ["M9", 81.487, 160.240],
    ["M9", 81.487, 162.240],
    ["M9", 81.487, 164.240],
    ["M9", 81.487, 166.240],
    ["M9", 81.487, 168.240],
    ["M9", 81.487, 170.240],
    ["M9", 81.487, 172.240],
    ["M9", 75.237, 258.240],
    ["M9", 75.237, 260.240],
    ["M9", 75.237, 262.240],
    ["M9", 75.237, 264.240],
    ["M9", 75.237, 266.240],
    ["M9", 75.237, 268.240],
    ["M9", 75.237, 270.240],
    ["M9", 75.237, 272.240],
    ["M9", 81.487, 258.240],
    ["M9", 81.487, 260.240],
    ["M9", 81.487, 262.240],
    ["M9", 81.487, 264.240],
    ["M9", 81.487, 266.240],
    ["M9", 81.487, 268.240],
    ["M9", 81.487, 270.240],
    ["M9", 81.487, 272.240],
    ["M9", 125.237, 8.240],
    ["M9", 125.237, 10.240],
    ["M9", 125.237, 12.240],
    ["M9", 125.237, 14.240],
    ["M9", 125.237, 16.240],
    ["M9", 125.237, 18.240],
    ["M9", 125.237, 20.240],
    ["M9", 125.237, 22.240],
    ["M9", 131.488, 8.240],
    ["M9", 131.488, 10.240],
    ["M9", 131.488, 12.240],
    ["M9", 131.488, 14.240],
    ["M9", 131.488, 16.240],
    ["M9", 131.488, 18.240],
    ["M9", 131.488, 20.240],
    ["M9", 131.488, 22.240],
    ["M9", 125.237, 108.240],
    ["M9", 125.237, 110.240],
    ["M9", 125.237, 112.240],
    ["M9", 125.237, 114.240],
    ["M9", 125.237, 116.240],
    ["M9", 125.237, 118.240],
    ["M9", 125.237, 120.240],
    ["M9", 125.237, 122.240],
    ["M9", 131.488, 108.240],
    ["M9", 131.488, 110.240],
    ["M9", 131.488, 112.240],
    ["M9", 131.488, 114.240],
    ["M9", 131.488, 116.240],
    ["M9", 131.488, 118.240],
    ["M9", 131.488, 120.240],
    ["M9", 131.488, 122.240],
    ["M9", 125.237, 208.240],
    ["M9", 125.237, 210.240],
    ["M9", 125.237, 212.240],
    ["M9", 125.237, 214.240],
    ["M9", 125.237, 216.240],
    ["M9", 125.237, 218.240],
    ["M9", 125.237, 220.240],
    ["M9", 125.237, 222.240],
    ["M9", 131.488, 208.240],
    ["M9", 131.488, 210.240],
    ["M9", 131.488, 212.240],
    ["M9", 131.488, 214.240],
    ["M9", 131.488, 216.240],
    ["M9", 131.488, 218.240],
    ["M9", 131.488, 220.240],
    ["M9", 131.488, 222.240],
    ["M9", 125.237, 308.240],
    ["M9", 125.237, 310.240],
    ["M9", 125.237, 312.240],
    ["M9", 125.237, 314.240],
    ["M9", 125.237, 316.240],
    ["M9", 125.237, 318.240],
    ["M9", 125.237, 320.240],
    ["M9", 125.237, 322.240],
    ["M9", 131.488, 308.240],
    ["M9", 131.488, 310.240],
    ["M9", 131.488, 312.240],
    ["M9", 131.488, 314.240],
    ["M9", 131.488, 316.240],
    ["M9", 131.488, 318.240],
    ["M9", 131.488, 320.240],
    ["M9", 131.488, 322.240],
    ["M9", 175.238, 58.240],
    ["M9", 175.238, 60.240],
    ["M9", 175.238, 62.240],
    ["M9", 175.238, 64.240],
    ["M9", 175.238, 66.240],
    ["M9", 175.238, 68.240],
    ["M9", 175.238, 70.240],
    ["M9", 175.238, 72.240],
    ["M9", 181.488, 58.240],
    ["M9", 181.488, 60.240],
    ["M9", 181.488, 62.240],
    ["M9", 181.488, 64.240],
    ["M9", 181.488, 66.240],
    ["M9", 181.488, 68.240],
    ["M9", 181.488, 70.240],
    ["M9", 181.488, 72.240],
    ["M9", 175.238, 158.240],
    ["M9", 175.238, 160.240],
    ["M9", 175.238, 162.240],
    ["M9", 175.238, 164.240],
    ["M9", 175.238, 166.240],
    ["M9", 175.238, 168.240],
    ["M9", 175.238, 170.240],
    ["M9", 175.238, 172.240],
    ["M9", 181.488, 158.240],
    ["M9", 181.488, 160.240],
    ["M9", 181.488, 162.240],
    ["M9", 181.488, 164.240],
    ["M9", 181.488, 166.240],
    ["M9", 181.488, 168.240],
    ["M9", 181.488, 170.240],
    ["M9", 181.488, 172.240],
    ["M9", 175.238, 258.240],
    ["M9", 175.238, 260.240],
    ["M9", 175.238, 262.240],
    ["M9", 175.238, 264.240],
    ["M9", 175.238, 266.240],
    ["M9", 175.238, 268.240],
    ["M9", 175.238, 270.240],
    ["M9", 175.238, 272.240],
    ["M9", 181.488, 258.240],
    ["M9", 181.488, 260.240],
    ["M9", 181.488, 262.240],
    ["M9", 181.488, 264.240],
    ["M9", 181.488, 266.240],
    ["M9", 181.488, 268.240],
    ["M9", 181.488, 270.240],
    ["M9", 181.488, 272.240],
    ["M9", 225.238, 8.240],
    ["M9", 225.238, 10.240],
    ["M9", 225.238, 12.240],
    ["M9", 225.238, 14.240],
    ["M9", 225.238, 16.240],
    ["M9", 225.238, 18.240],
    ["M9", 225.238, 20.240],
    ["M9", 225.238, 22.240],
    ["M9", 231.488, 8.240],
    ["M9", 231.488, 10.240],
    ["M9", 231.488, 12.240],
    ["M9", 231.488, 14.240],
    ["M9", 231.488, 16.240],
    ["M9", 231.488, 18.240],
    ["M9", 231.488, 20.240],
    ["M9", 231.488, 22.240],
    ["M9", 225.238, 108.240],
    ["M9", 225.238, 110.240],
    ["M9", 225.238, 112.240],
    ["M9", 225.238, 114.240],
    ["M9", 225.238, 116.240],
    ["M9", 225.238, 118.240],
    ["M9", 225.238, 120.240],
    ["M9", 225.238, 122.240],
    ["M9", 231.488, 108.240],
    ["M9", 231.488, 110.240],
    ["M9", 231.488, 112.240],
    ["M9", 231.488, 114.240],
    ["M9", 231.488, 116.240],
    ["M9", 231.488, 118.240],
    ["M9", 231.488, 120.240],
    ["M9", 231.488, 122.240],
    ["M9", 225.238, 208.240],
    ["M9", 225.238, 210.240],
    ["M9", 225.238, 212.240],
    ["M9", 225.238, 214.240],
    ["M9", 225.238, 216.240],
    ["M9", 225.238, 218.240],
    ["M9", 225.238, 220.240],
    ["M9", 225.238, 222.240],
    ["M9", 231.488, 208.240],
    ["M9", 231.488, 210.240],
    ["M9", 231.488, 212.240],
    ["M9", 231.488, 214.240],
    ["M9", 231.488, 216.240],
    ["M9", 231.488, 218.240],
    ["M9", 231.488, 220.240],
    ["M9", 231.488, 222.240],
    ["M9", 225.238, 308.240],
    ["M9", 225.238, 310.240],
    ["M9", 225.238, 312.240],
    ["M9", 225.238, 314.240],
    ["M9", 225.238, 316.240],
    ["M9", 225.238, 318.240],
    ["M9", 225.238, 320.240],
    ["M9", 225.238, 322.240],
    ["M9", 231.488, 308.240],
    ["M9", 231.488, 310.240],
    ["M9", 231.488, 312.240],
    ["M9", 231.488, 314.240],
    ["M9", 231.488, 316.240],
    ["M9", 231.488, 318.240],
    ["M9", 231.488, 320.240],
    ["M9", 231.488, 322.240],
    ["M9", 275.238, 58.240],
    ["M9", 275.238, 60.240],
    ["M9", 275.238, 62.240],
    ["M9", 275.238, 64.240],
    ["M9", 275.238, 66.240],
    ["M9", 275.238, 68.240],
    ["M9", 275.238, 70.240],
    ["M9", 275.238, 72.240],
    ["M9", 281.488, 58.240],
    ["M9", 281.488, 60.240],
    ["M9", 281.488, 62.240],
    ["M9", 281.488, 64.240],
    ["M9", 281.488, 66.240],
    ["M9", 281.488, 68.240],
    ["M9", 281.488, 70.240],
    ["M9", 281.488, 72.240],
    ["M9", 275.238, 158.240],
    ["M9", 275.238, 160.240],
    ["M9", 275.238, 162.240],
    ["M9", 275.238, 164.240],
    ["M9", 275.238, 166.240],
    ["M9", 275.238, 168.240],
    ["M9", 275.238, 170.240],
    ["M9", 275.238, 172.240],
    ["M9", 281.488, 158.240],
    ["M9", 281.488, 160.240],
    ["M9", 281.488, 162.240],
    ["M9", 281.488, 164.240],
    ["M9", 281.488, 166.240],
    ["M9", 281.488, 168.240],
    ["M9", 281.488, 170.240],
    ["M9", 281.488, 172.240],
    ["M9", 275.238, 258.240],
    ["M9", 275.238, 260.240],
    ["M9", 275.238, 262.240],
    ["M9", 275.238, 264.240],
    ["M9", 275.238, 266.240],
    ["M9", 275.238, 268.240],
    ["M9", 275.238, 270.240],
    ["M9", 275.238, 272.240],
    ["M9", 281.488, 258.240],
    ["M9", 281.488, 260.240],
    ["M9", 281.488, 262.240],
    ["M9", 281.488, 264.240],
    ["M9", 281.488, 266.240],
    ["M9", 281.488, 268.240],
    ["M9", 281.488, 270.240],
    ["M9", 281.488, 272.240],
    ["M9", 325.238, 8.240],
    ["M9", 325.238, 10.240],
    ["M9", 325.238, 12.240],
    ["M9", 325.238, 14.240],
    ["M9", 325.238, 16.240],
    ["M9", 325.238, 18.240],
    ["M9", 325.238, 20.240],
    ["M9", 325.238, 22.240],
    ["M9", 331.488, 8.240],
    ["M9", 331.488, 10.240],
    ["M9", 331.488, 12.240],
    ["M9", 331.488, 14.240],
    ["M9", 331.488, 16.240],
    ["M9", 331.488, 18.240],
    ["M9", 331.488, 20.240],
    ["M9", 331.488, 22.240],
    ["M9", 325.238, 108.240],
    ["M9", 325.238, 110.240],
    ["M9", 325.238, 112.240],
    ["M9", 325.238, 114.240],
    ["M9", 325.238, 116.240],
    ["M9", 325.238, 118.240],
    ["M9", 325.238, 120.240],
    ["M9", 325.238, 122.240],
    ["M9", 331.488, 108.240],
    ["M9", 331.488, 110.240],
    ["M9", 331.488, 112.240],
    ["M9", 331.488, 114.240],
    ["M9", 331.488, 116.240],
    ["M9", 331.488, 118.240],
    ["M9", 331.488, 120.240],
    ["M9", 331.488, 122.240],
    ["M9", 325.238, 208.240],
    ["M9", 325.238, 210.240],
    ["M9", 325.238, 212.240],
    ["M9", 325.238, 214.240],
    ["M9", 325.238, 216.240],
    ["M9", 325.238, 218.240],
    ["M9", 325.238, 220.240],
    ["M9", 325.238, 222.240],
    ["M9", 331.488, 208.240],
    ["M9", 331.488, 210.240],
    ["M9", 331.488, 212.240],
    ["M9", 331.488, 214.240],
    ["M9", 331.488, 216.240],
    ["M9", 331.488, 218.240],
    ["M9", 331.488, 220.240],
    ["M9", 331.488, 222.240],
    ["M9", 325.238, 308.240],
    ["M9", 325.238, 310.240],
    ["M9", 325.238, 312.240],
    ["M9", 325.238, 314.240],
    ["M9", 325.238, 316.240],
    ["M9", 325.238, 318.240],
    ["M9", 325.238, 320.240],
    ["M9", 325.238, 322.240],
    ["M9", 331.488, 308.240],
    ["M9", 331.488, 310.240],
    ["M9", 331.488, 312.240],
    ["M9", 331.488, 314.240],
    ["M9", 331.488, 316.240],
    ["M9", 331.488, 318.240],
    ["M9", 331.488, 320.240],
    ["M9", 331.488, 322.240],
    ["M9", 375.238, 58.240],
    ["M9", 375.238, 60.240],
    ["M9", 375.238, 62.240],
    ["M9", 375.238, 64.240],
    ["M9", 375.238, 66.240],
    ["M9", 375.238, 68.240],
    ["M9", 375.238, 70.240],
    ["M9", 375.238, 72.240],
    ["M9", 381.488, 58.240],
    ["M9", 381.488, 60.240],
    ["M9", 381.488, 62.240],
    ["M9", 381.488, 64.240],
    ["M9", 381.488, 66.240],
    ["M9", 381.488, 68.240],
    ["M9", 381.488, 70.240],
    ["M9", 381.488, 72.240],
    ["M9", 375.238, 158.240],
    ["M9", 375.238, 160.240],
    ["M9", 375.238, 162.240],
    ["M9", 375.238, 164.240],
    ["M9", 375.238, 166.240],
    ["M9", 375.238, 168.240],
    ["M9", 375.238, 170.240],
    ["M9", 375.238, 172.240],
    ["M9", 381.488, 158.240],
    ["M9", 381.488, 160.240],
    ["M9", 381.488, 162.240],
    ["M9", 381.488, 164.240],
    ["M9", 381.488, 166.240],
    ["M9", 381.488, 168.240],
    ["M9", 381.488, 170.240],
    ["M9", 381.488, 172.240],
    ["M9", 375.238, 258.240],
    ["M9", 375.238, 260.240],
    ["M9", 375.238, 262.240],
    ["M9", 375.238, 264.240],
    ["M9", 375.238, 266.240],
    ["M9", 375.238, 268.240],
    ["M9", 375.238, 270.240],
    ["M9", 375.238, 272.240],
    ["M9", 381.488, 258.240],
    ["M9", 381.488, 260.240],
    ["M9", 381.488, 262.240],
    ["M9", 381.488, 264.240],
    ["M9", 381.488, 266.240],
    ["M9", 381.488, 268.240],
    ["M9", 381.488, 270.240],
    ["M9", 381.488, 272.240],
    ["M9", 425.238, 8.240],
    ["M9", 425.238, 10.240],
    ["M9", 425.238, 12.240],
    ["M9", 425.238, 14.240],
    ["M9", 425.238, 16.240],
    ["M9", 425.238, 18.240],
    ["M9", 425.238, 20.240],
    ["M9", 425.238, 22.240],
    ["M9", 431.488, 8.240],
    ["M9", 431.488, 10.240],
    ["M9", 431.488, 12.240],
    ["M9", 431.488, 14.240],
    ["M9", 431.488, 16.240],
    ["M9", 431.488, 18.240],
    ["M9", 431.488, 20.240],
    ["M9", 431.488, 22.240],
    ["M9", 425.238, 108.240],
    ["M9", 425.238, 110.240],
    ["M9", 425.238, 112.240],
    ["M9", 425.238, 114.240],
    ["M9", 425.238, 116.240],
    ["M9", 425.238, 118.240],
    ["M9", 425.238, 120.240],
    ["M9", 425.238, 122.240],
    ["M9", 431.488, 108.240],
    ["M9", 431.488, 110.240],
    ["M9", 431.488, 112.240],
    ["M9", 431.488, 114.240],
    ["M9", 431.488, 116.240],
    ["M9", 431.488, 118.240],
    ["M9", 431.488, 120.240],
    ["M9", 431.488, 122.240],
    ["M9", 425.238, 208.240],
    ["M9", 425.238, 210.240],
    ["M9", 425.238, 212.240],
    ["M9", 425.238, 214.240],
    ["M9", 425.238, 216.240],
    ["M9", 425.238, 218.240],
    ["M9", 425.238, 220.240],
    ["M9", 425.238, 222.240],
    ["M9", 431.488, 208.240],
    ["M9", 431.488, 210.240],
    ["M9", 431.488, 212.240],
    ["M9", 431.488, 214.240],
    ["M9", 431.488, 216.240],
    ["M9", 431.488, 218.240],
    ["M9", 431.488, 220.240],
    ["M9", 431.488, 222.240],
    ["M9", 425.238, 308.240],
    ["M9", 425.238, 310.240],
    ["M9", 425.238, 312.240],
    ["M9", 425.238, 314.240],
    ["M9", 425.238, 316.240],
    ["M9", 425.238, 318.240],
    ["M9", 425.238, 320.240],
    ["M9", 425.238, 322.240],
    ["M9", 431.488, 308.240],
    ["M9", 431.488, 310.240],
    ["M9", 431.488, 312.240],
    ["M9", 431.488, 314.240],
    ["M9", 431.488, 316.240],
    ["M9", 431.488, 318.240],
    ["M9", 431.488, 320.240],
    ["M9", 431.488, 322.240],
]
sources.VSS = [
    ["M9", 22.113, 58.240],
    ["M9", 22.113, 60.240],
    ["M9", 22.113, 62.240],
    ["M9", 22.113, 64.240],
    ["M9", 22.113, 66.240],
    ["M9", 22.113, 68.240],
    ["M9", 22.113, 70.240],
    ["M9", 22.113, 72.240],
    ["M9", 28.363, 58.240],
    ["M9", 28.363, 60.240],
    ["M9", 28.363, 62.240],
    ["M9", 28.363, 64.240],
    ["M9", 28.363, 66.240],
    ["M9", 28.363, 68.240],
    ["M9", 28.363, 70.240],
    ["M9", 28.363, 72.240],
    ["M9", 22.113, 158.240],
    ["M9", 22.113, 160.240],
    ["M9", 22.113, 162.240],
    ["M9", 22.113, 164.240],
    ["M9", 22.113, 166.240],
    ["M9", 22.113, 168.240],
    ["M9", 22.113, 170.240],
    ["M9", 22.113, 172.240],
    ["M9", 28.363, 158.240],
    ["M9", 28.363, 160.240],
    ["M9", 28.363, 162.240],
    ["M9", 28.363, 164.240],
    ["M9", 28.363, 166.240],
    ["M9", 28.363, 168.240],
    ["M9", 28.363, 170.240],
    ["M9", 28.363, 172.240],
    ["M9", 22.113, 258.240],
    ["M9", 22.113, 260.240],
    ["M9", 22.113, 262.240],
    ["M9", 22.113, 264.240],
    ["M9", 22.113, 266.240],
    ["M9", 22.113, 268.240],
    ["M9", 22.113, 270.240],
    ["M9", 22.113, 272.240],
    ["M9", 28.363, 258.240],
    ["M9", 28.363, 260.240],
    ["M9", 28.363, 262.240],
    ["M9", 28.363, 264.240],
    ["M9", 28.363, 266.240],
    ["M9", 28.363, 268.240],
    ["M9", 28.363, 270.240],
    ["M9", 28.363, 272.240],
    ["M9", 72.112, 8.240],
    ["M9", 72.112, 10.240],
    ["M9", 72.112, 12.240],
    ["M9", 72.112, 14.240],
    ["M9", 72.112, 16.240],
    ["M9", 72.112, 18.240],
    ["M9", 72.112, 20.240],
    ["M9", 72.112, 22.240],
    ["M9", 78.362, 8.240],
    ["M9", 78.362, 10.240],
    ["M9", 78.362, 12.240],
    ["M9", 78.362, 14.240],
    ["M9", 78.362, 16.240],
    ["M9", 78.362, 18.240],
    ["M9", 78.362, 20.240],
    ["M9", 78.362, 22.240],
    ["M9", 72.112, 108.240],
    ["M9", 72.112, 110.240],
    ["M9", 72.112, 112.240],
    ["M9", 72.112, 114.240],
    ["M9", 72.112, 116.240],
    ["M9", 72.112, 118.240],
    ["M9", 72.112, 120.240],
    ["M9", 72.112, 122.240],
    ["M9", 78.362, 108.240],
    ["M9", 78.362, 110.240],
    ["M9", 78.362, 112.240],
    ["M9", 78.362, 114.240],
    ["M9", 78.362, 116.240],
    ["M9", 78.362, 118.240],
    ["M9", 78.362, 120.240],
    ["M9", 78.362, 122.240],
    ["M9", 72.112, 208.240],
    ["M9", 72.112, 210.240],
    ["M9", 72.112, 212.240],
    ["M9", 72.112, 214.240],
    ["M9", 72.112, 216.240],
    ["M9", 72.112, 218.240],
    ["M9", 72.112, 220.240],
    ["M9", 72.112, 222.240],
    ["M9", 78.362, 208.240],
    ["M9", 78.362, 210.240],
    ["M9", 78.362, 212.240],
    ["M9", 78.362, 214.240],
    ["M9", 78.362, 216.240],
    ["M9", 78.362, 218.240],
    ["M9", 78.362, 220.240],
    ["M9", 78.362, 222.240],
    ["M9", 72.112, 308.240],
    ["M9", 72.112, 310.240],
    ["M9", 72.112, 312.240],
    ["M9", 72.112, 314.240],
    ["M9", 72.112, 316.240],
    ["M9", 72.112, 318.240],
    ["M9", 72.112, 320.240],
    ["M9", 72.112, 322.240],
    ["M9", 78.362, 308.240],
    ["M9", 78.362, 310.240],
    ["M9", 78.362, 312.240],
    ["M9", 78.362, 314.240],
    ["M9", 78.362, 316.240],
    ["M9", 78.362, 318.240],
    ["M9", 78.362, 320.240],
    ["M9", 78.362, 322.240],
    ["M9", 122.112, 58.240],
    ["M9", 122.112, 60.240],
    ["M9", 122.112, 62.240],
    ["M9", 122.112, 64.240],
    ["M9", 122.112, 66.240],
    ["M9", 122.112, 68.240],
    ["M9", 122.112, 70.240],
    ["M9", 122.112, 72.240],
    ["M9", 128.363, 58.240],
    ["M9", 128.363, 60.240],
    ["M9", 128.363, 62.240],
    ["M9", 128.363, 64.240],
    ["M9", 128.363, 66.240],
    ["M9", 128.363, 68.240],
    ["M9", 128.363, 70.240],
    ["M9", 128.363, 72.240],
    ["M9", 122.112, 158.240],
    ["M9", 122.112, 160.240],
    ["M9", 122.112, 162.240],
    ["M9", 122.112, 164.240],
    ["M9", 122.112, 166.240],
    ["M9", 122.112, 168.240],
    ["M9", 122.112, 170.240],
    ["M9", 122.112, 172.240],
    ["M9", 128.363, 158.240],
    ["M9", 128.363, 160.240],
    ["M9", 128.363, 162.240],
    ["M9", 128.363, 164.240],
    ["M9", 128.363, 166.240],
    ["M9", 128.363, 168.240],
    ["M9", 128.363, 170.240],
    ["M9", 128.363, 172.240],
    ["M9", 122.112, 258.240],
    ["M9", 122.112, 260.240],
    ["M9", 122.112, 262.240],
    ["M9", 122.112, 264.240],
    ["M9", 122.112, 266.240],
    ["M9", 122.112, 268.240],
    ["M9", 122.112, 270.240],
    ["M9", 122.112, 272.240],
    ["M9", 128.363, 258.240],
    ["M9", 128.363, 260.240],
    ["M9", 128.363, 262.240],
    ["M9", 128.363, 264.240],
    ["M9", 128.363, 266.240],
    ["M9", 128.363, 268.240],
    ["M9", 128.363, 270.240],
    ["M9", 128.363, 272.240],
    ["M9", 172.113, 8.240],
    ["M9", 172.113, 10.240],
    ["M9", 172.113, 12.240],
    ["M9", 172.113, 14.240],
    ["M9", 172.113, 16.240],
    ["M9", 172.113, 18.240],
    ["M9", 172.113, 20.240],
    ["M9", 172.113, 22.240],
    ["M9", 178.363, 8.240],
    ["M9", 178.363, 10.240],
    ["M9", 178.363, 12.240],
    ["M9", 178.363, 14.240],
    ["M9", 178.363, 16.240],
    ["M9", 178.363, 18.240],
    ["M9", 178.363, 20.240],
    ["M9", 178.363, 22.240],
    ["M9", 172.113, 108.240],
    ["M9", 172.113, 110.240],
    ["M9", 172.113, 112.240],
    ["M9", 172.113, 114.240],
    ["M9", 172.113, 116.240],
    ["M9", 172.113, 118.240],
    ["M9", 172.113, 120.240],
    ["M9", 172.113, 122.240],
    ["M9", 178.363, 108.240],
    ["M9", 178.363, 110.240],
    ["M9", 178.363, 112.240],
    ["M9", 178.363, 114.240],
    ["M9", 178.363, 116.240],
    ["M9", 178.363, 118.240],
    ["M9", 178.363, 120.240],
    ["M9", 178.363, 122.240],
    ["M9", 172.113, 208.240],
    ["M9", 172.113, 210.240],
    ["M9", 172.113, 212.240],
    ["M9", 172.113, 214.240],
    ["M9", 172.113, 216.240],
    ["M9", 172.113, 218.240],
    ["M9", 172.113, 220.240],
    ["M9", 172.113, 222.240],
    ["M9", 178.363, 208.240],
    ["M9", 178.363, 210.240],
    ["M9", 178.363, 212.240],
    ["M9", 178.363, 214.240],
    ["M9", 178.363, 216.240],
    ["M9", 178.363, 218.240],
    ["M9", 178.363, 220.240],
    ["M9", 178.363, 222.240],
    ["M9", 172.113, 308.240],
    ["M9", 172.113, 310.240],
    ["M9", 172.113, 312.240],
    ["M9", 172.113, 314.240],
    ["M9", 172.113, 316.240],
    ["M9", 172.113, 318.240],
    ["M9", 172.113, 320.240],
    ["M9", 172.113, 322.240],
    ["M9", 178.363, 308.240],
    ["M9", 178.363, 310.240],
    ["M9", 178.363, 312.240],
    ["M9", 178.363, 314.240],
    ["M9", 178.363, 316.240],
    ["M9", 178.363, 318.240],
    ["M9", 178.363, 320.240],
    ["M9", 178.363, 322.240],
    ["M9", 222.113, 58.240],
    ["M9", 222.113, 60.240],
    ["M9", 222.113, 62.240],
    ["M9", 222.113, 64.240],
    ["M9", 222.113, 66.240],
    ["M9", 222.113, 68.240],
    ["M9", 222.113, 70.240],
    ["M9", 222.113, 72.240],
    ["M9", 228.363, 58.240],
    ["M9", 228.363, 60.240],
    ["M9", 228.363, 62.240],
    ["M9", 228.363, 64.240],
    ["M9", 228.363, 66.240],
    ["M9", 228.363, 68.240],
    ["M9", 228.363, 70.240],
    ["M9", 228.363, 72.240],
    ["M9", 222.113, 158.240],
    ["M9", 222.113, 160.240],
    ["M9", 222.113, 162.240],
    ["M9", 222.113, 164.240],
    ["M9", 222.113, 166.240],
    ["M9", 222.113, 168.240],
    ["M9", 222.113, 170.240],
    ["M9", 222.113, 172.240],
    ["M9", 228.363, 158.240],
    ["M9", 228.363, 160.240],
    ["M9", 228.363, 162.240],
    ["M9", 228.363, 164.240],
    ["M9", 228.363, 166.240],
    ["M9", 228.363, 168.240],
    ["M9", 228.363, 170.240],
    ["M9", 228.363, 172.240],
    ["M9", 222.113, 258.240],
    ["M9", 222.113, 260.240],
    ["M9", 222.113, 262.240],
    ["M9", 222.113, 264.240],
    ["M9", 222.113, 266.240],
    ["M9", 222.113, 268.240],
    ["M9", 222.113, 270.240],
    ["M9", 222.113, 272.240],
    ["M9", 228.363, 258.240],
    ["M9", 228.363, 260.240],
    ["M9", 228.363, 262.240],
    ["M9", 228.363, 264.240],
    ["M9", 228.363, 266.240],
    ["M9", 228.363, 268.240],
    ["M9", 228.363, 270.240],
    ["M9", 228.363, 272.240],
    ["M9", 272.113, 8.240],
    ["M9", 272.113, 10.240],
    ["M9", 272.113, 12.240],
    ["M9", 272.113, 14.240],
    ["M9", 272.113, 16.240],
    ["M9", 272.113, 18.240],
    ["M9", 272.113, 20.240],
    ["M9", 272.113, 22.240],
    ["M9", 278.363, 8.240],
    ["M9", 278.363, 10.240],
    ["M9", 278.363, 12.240],
    ["M9", 278.363, 14.240],
    ["M9", 278.363, 16.240],
    ["M9", 278.363, 18.240],
    ["M9", 278.363, 20.240],
    ["M9", 278.363, 22.240],
    ["M9", 272.113, 108.240],
    ["M9", 272.113, 110.240],
    ["M9", 272.113, 112.240],
    ["M9", 272.113, 114.240],
    ["M9", 272.113, 116.240],
    ["M9", 272.113, 118.240],
    ["M9", 272.113, 120.240],
    ["M9", 272.113, 122.240],
    ["M9", 278.363, 108.240],
    ["M9", 278.363, 110.240],
    ["M9", 278.363, 112.240],
    ["M9", 278.363, 114.240],
    ["M9", 278.363, 116.240],
    ["M9", 278.363, 118.240],
    ["M9", 278.363, 120.240],
    ["M9", 278.363, 122.240],
    ["M9", 272.113, 208.240],
    ["M9", 272.113, 210.240],
    ["M9", 272.113, 212.240],
    ["M9", 272.113, 214.240],
    ["M9", 272.113, 216.240],
    ["M9", 272.113, 218.240],
    ["M9", 272.113, 220.240],
    ["M9", 272.113, 222.240],
    ["M9", 278.363, 208.240],
    ["M9", 278.363, 210.240],
    ["M9", 278.363, 212.240],
    ["M9", 278.363, 214.240],
    ["M9", 278.363, 216.240],
    ["M9", 278.363, 218.240],
    ["M9", 278.363, 220.240],
    ["M9", 278.363, 222.240],
    ["M9", 272.113, 308.240],
    ["M9", 272.113, 310.240],
    ["M9", 272.113, 312.240],
    ["M9", 272.113, 314.240],
    ["M9", 272.113, 316.240],
    ["M9", 272.113, 318.240],
    ["M9", 272.113, 320.240],
    ["M9", 272.113, 322.240],
    ["M9", 278.363, 308.240],
    ["M9", 278.363, 310.240],
    ["M9", 278.363, 312.240],
    ["M9", 278.363, 314.240],
    ["M9", 278.363, 316.240],
    ["M9", 278.363, 318.240],
    ["M9", 278.363, 320.240],
    ["M9", 278.363, 322.240],
    ["M9", 322.113, 58.240],
    ["M9", 322.113, 60.240],
    ["M9", 322.113, 62.240],
    ["M9", 322.113, 64.240],
    ["M9", 322.113, 66.240],
    ["M9", 322.113, 68.240],
    ["M9", 322.113, 70.240],
    ["M9", 322.113, 72.240],
    ["M9", 328.363, 58.240],
    ["M9", 328.363, 60.240],
    ["M9", 328.363, 62.240],
    ["M9", 328.363, 64.240],
    ["M9", 328.363, 66.240],
    ["M9", 328.363, 68.240],
    ["M9", 328.363, 70.240],
    ["M9", 328.363, 72.240],
    ["M9", 322.113, 158.240],
    ["M9", 322.113, 160.240],
    ["M9", 322.113, 162.240],
    ["M9", 322.113, 164.240],
    ["M9", 322.113, 166.240],
    ["M9", 322.113, 168.240],
    ["M9", 322.113, 170.240],
    ["M9", 322.113, 172.240],
    ["M9", 328.363, 158.240],
    ["M9", 328.363, 160.240],
    ["M9", 328.363, 162.240],
    ["M9", 328.363, 164.240],
    ["M9", 328.363, 166.240],
    ["M9", 328.363, 168.240],
    ["M9", 328.363, 170.240],
    ["M9", 328.363, 172.240],
    ["M9", 322.113, 258.240],
    ["M9", 322.113, 260.240],
    ["M9", 322.113, 262.240],
    ["M9", 322.113, 264.240],
    ["M9", 322.113, 266.240],
    ["M9", 322.113, 268.240],
    ["M9", 322.113, 270.240],
    ["M9", 322.113, 272.240],
    ["M9", 328.363, 258.240],
    ["M9", 328.363, 260.240],
    ["M9", 328.363, 262.240],
    ["M9", 328.363, 264.240],
    ["M9", 328.363, 266.240],
    ["M9", 328.363, 268.240],
    ["M9", 328.363, 270.240],
    ["M9", 328.363, 272.240],
    ["M9", 372.113, 8.240],
    ["M9", 372.113, 10.240],
    ["M9", 372.113, 12.240],
    ["M9", 372.113, 14.240],
    ["M9", 372.113, 16.240],
    ["M9", 372.113, 18.240],
    ["M9", 372.113, 20.240],
    ["M9", 372.113, 22.240],
    ["M9", 378.363, 8.240],
    ["M9", 378.363, 10.240],
    ["M9", 378.363, 12.240],
    ["M9", 378.363, 14.240],
    ["M9", 378.363, 16.240],
    ["M9", 378.363, 18.240],
    ["M9", 378.363, 20.240],
    ["M9", 378.363, 22.240],
    ["M9", 372.113, 108.240],
    ["M9", 372.113, 110.240],
    ["M9", 372.113, 112.240],
    ["M9", 372.113, 114.240],
    ["M9", 372.113, 116.240],
    ["M9", 372.113, 118.240],
    ["M9", 372.113, 120.240],
    ["M9", 372.113, 122.240],
    ["M9", 378.363, 108.240],
    ["M9", 378.363, 110.240],
    ["M9", 378.363, 112.240],
    ["M9", 378.363, 114.240],
    ["M9", 378.363, 116.240],
    ["M9", 378.363, 118.240],
    ["M9", 378.363, 120.240],
    ["M9", 378.363, 122.240],
    ["M9", 372.113, 208.240],
    ["M9", 372.113, 210.240],
    ["M9", 372.113, 212.240],
    ["M9", 372.113, 214.240],
    ["M9", 372.113, 216.240],
    ["M9", 372.113, 218.240],
    ["M9", 372.113, 220.240],
    ["M9", 372.113, 222.240],
    ["M9", 378.363, 208.240],
    ["M9", 378.363, 210.240],
    ["M9", 378.363, 212.240],
    ["M9", 378.363, 214.240],
    ["M9", 378.363, 216.240],
    ["M9", 378.363, 218.240],
    ["M9", 378.363, 220.240],
    ["M9", 378.363, 222.240],
    ["M9", 372.113, 308.240],
    ["M9", 372.113, 310.240],
    ["M9", 372.113, 312.240],
    ["M9", 372.113, 314.240],
    ["M9", 372.113, 316.240],
    ["M9", 372.113, 318.240],
    ["M9", 372.113, 320.240],
    ["M9", 372.113, 322.240],
    ["M9", 378.363, 308.240],
    ["M9", 378.363, 310.240],
    ["M9", 378.363, 312.240],
    ["M9", 378.363, 314.240],
    ["M9", 378.363, 316.240],
    ["M9", 378.363, 318.240],
    ["M9", 378.363, 320.240],
    ["M9", 378.363, 322.240],
    ["M9", 422.113, 58.240],
    ["M9", 422.113, 60.240],
    ["M9", 422.113, 62.240],
    ["M9", 422.113, 64.240],
    ["M9", 422.113, 66.240],
    ["M9", 422.113, 68.240],
    ["M9", 422.113, 70.240],
    ["M9", 422.113, 72.240],
    ["M9", 428.363, 58.240],
    ["M9", 428.363, 60.240],
    ["M9", 428.363, 62.240],
    ["M9", 428.363, 64.240],
    ["M9", 428.363, 66.240],
    ["M9", 428.363, 68.240],
    ["M9", 428.363, 70.240],
    ["M9", 428.363, 72.240],
    ["M9", 422.113, 158.240],
    ["M9", 422.113, 160.240],
    ["M9", 422.113, 162.240],
    ["M9", 422.113, 164.240],
    ["M9", 422.113, 166.240],
    ["M9", 422.113, 168.240],
    ["M9", 422.113, 170.240],
    ["M9", 422.113, 172.240],
    ["M9", 428.363, 158.240],
    ["M9", 428.363, 160.240],
    ["M9", 428.363, 162.240],
    ["M9", 428.363, 164.240],
    ["M9", 428.363, 166.240],
    ["M9", 428.363, 168.240],
    ["M9", 428.363, 170.240],
    ["M9", 428.363, 172.240],
    ["M9", 422.113, 258.240],
    ["M9", 422.113, 260.240],
    ["M9", 422.113, 262.240],
    ["M9", 422.113, 264.240],
    ["M9", 422.113, 266.240],
    ["M9", 422.113, 268.240],
    ["M9", 422.113, 270.240],
    ["M9", 422.113, 272.240],
    ["M9", 428.363, 258.240],
    ["M9", 428.363, 260.240],
    ["M9", 428.363, 262.240],
    ["M9", 428.363, 264.240],
    ["M9", 428.363, 266.240],
    ["M9", 428.363, 268.240],
    ["M9", 428.363, 270.240],
    ["M9", 428.363, 272.240],
]



# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
    "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
    "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
    "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
    "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "FRAG_RESERVE and PARITY_SLICES take write data bits 7 to 0, so bits 31 to 8 are never read"

[[allow]]
what   = "latch"
names  = ["scan_lockup_35"]
reason = "lockup latch where scan chain 35 passes from the clk registers to the pclk registers"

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

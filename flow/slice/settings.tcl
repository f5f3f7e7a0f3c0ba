# ============================================================================
# settings.tcl    Slice layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is set by the top: a height of 140.40 um makes the die about
# 1.4:1, and 107.568 um is the widest slice that keeps the die within its
# area goal. Scan and placement repair add about 8% to the synthesized cell
# area, and the clock tree and hold repair about 8% more (R09: 55.0% routed
# against 54.5% expected at 1.07), which puts routing at 54.0%.
set slice_width        107.568
set slice_height       140.40
set utilization        0.54
set buffer_growth      1.08
set route_growth       1.08
# The core's south and north edges stand two rows inside the die's, so
# that the outer supply rails lie wholly inside the core and get their vias
# (R06: the VSS rail on the south edge was reached by only two straps, and
# R08 found the same on the north edge of the channels). The macros stay
# flush with the die's north edge.
set core_south         0.54
set core_north         0.54
set macro_halo         1.0
set channel_density    0.55
set channel_min_width  5.0
set bank_pattern       {bank\D*(\d+)}
set pool_pattern       {pool}
set channel_fence      1
set channel_fanout     8
set pin_layer          M5
set pin_margin         2.0
set pin_group_gap      1.0
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_layers        {M1 M2}
set rail_width         0.018
set supply_pin_layer   M6
set strap_m5_width     0.12
set strap_m5_pitch     5.4
set strap_m5_offset    1.35
set strap_m6_width     0.288
set strap_m6_pitch     10.8
set strap_m6_spacing   0.5
set macro_m5_width     0.12
set macro_m5_pitch     5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable        scan_en
set scan_chains_clk    {0 1 2 3}
set scan_out_buffer    BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every logic cell has a spare group within spare_reach.
set spare_reach        25.0
set spare_clock        clk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# With the spares in, a density of 0.60 crowded the band's top rows under
# the channel mouths, and setup missed by 93 ps after global routing with
# the repair taken back. 0.55 met it by 32 ps and 0.52 by 83 ps (R13 trials
# at global route), as the cells spread over the band's free area.
set place_density      0.52
set min_routing_layer  M2
set max_routing_layer  M6
set place_seed         1
set port_buffers       1
set port_buffer_cell   BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_port         clk
set clock_wire_layer   M5
set cts_buffers        {BUFx12_ASAP7_75t_SL}
set cts_root_buffer    BUFx16f_ASAP7_75t_SL
set macro_clock_pin    clk
set macro_clock_buffer BUFx12_ASAP7_75t_SL
set macro_clock_lag    {slow 5 fast 10}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin       10
set hold_margin        10
set slew_margin        5
set cap_margin         5
set eco_setup_margin   5
set eco_hold_margin    5

# Hold into the SRAMs takes about 50 ps at every corner. Delay cells,
# barred with the other small cells, give it in less area than buffers,
# and in RVT, the slowest threshold, with the fewest cells. With every
# threshold free, 2,554 of the 3,613 delay cells were SLVT.
set hold_cells         {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_clock_layer    M4
set route_adjustment   0.25
set route_gate_setup   25
set route_gate_hold    5
# Decaps take every gap of four sites and more, fillers the rest.
set fill_cells         {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# ============================================================================
# settings.tcl    Top layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# About 1,050 signals cross the spine's midpoint, and M4 and M6 give about
# 22 usable horizontal tracks per um.
set spine_signals      1050
set spine_tracks_um    22
set west_margin        12.0
set column_channel     12.0
set channel_column     1
set macro_halo         1.0
set slice_pattern      {u_slice(\d+)}
set channel_fence      0
set side_layers        {M4 M6}
set south_layer        M5
set scan_layer         M7
set pin_margin         1.0
set corner_reach       12.0
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_layer         M1
set rail_width         0.018
set strap_m5_width     0.12
set strap_m5_pitch     10.8
set strap_m6_width     0.288
set strap_m6_pitch     10.8
set strap_m7_width     0.544
set strap_m7_pitch     10.8
set strap_m8_width     1.6
set strap_m9_width     1.6
set bump_pitch         50.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable        scan_en
set scan_chains_clk    {32 33 34}
set scan_chains_pclk   {35}
set scan_block_chains  4
set scan_out_buffer    BUFx2_ASAP7_75t_R
set scan_end_avoid     {stage_q}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set min_routing_layer  M2
set max_routing_layer  M7
set place_seed         1

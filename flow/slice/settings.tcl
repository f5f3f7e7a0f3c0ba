# ============================================================================
# settings.tcl    Slice layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization        0.54
set buffer_growth      1.08
set macro_halo         1.0
set channel_density    0.55
set channel_min_width  4.0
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

set rail_layer         M1
set rail_width         0.018
set strap_m5_width     0.12
set strap_m5_pitch     10.8
set strap_m6_width     0.288
set strap_m6_pitch     10.8
set macro_m5_width     0.12
set macro_m5_pitch     5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable        scan_en
set scan_chains_clk    {0 1 2 3}
set scan_out_buffer    BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set min_routing_layer  M2
set max_routing_layer  M6
set place_seed         1

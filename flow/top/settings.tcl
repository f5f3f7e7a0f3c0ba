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
set scan_pin_pitch     0.96
set scan_strap_gap     0.15
set pin_margin         1.0
set corner_reach       12.0
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25
# The core's south and north edges stand two rows inside the die's, so that
# no rail, via or cell layer reaches past the outline where the margin and
# the channel meet the die edge.
set core_south         0.54
set core_north         0.54

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 stands at half the slice's pitch, since the spine's clock and port
# cells draw the most current per area. M7 alone joins the bump straps to
# the slices' M6 pins, so its straps repeat every 3.6 um.
set rail_layers        {M1 M2}
set rail_width         0.018
set strap_m5_width     0.12
set strap_m5_pitch     5.4
set strap_m6_width     0.288
set strap_m6_pitch     10.8
set strap_m7_width     0.544
set strap_m7_pitch     3.6
set strap_top_width    2.0
set strap_top_pitch    6.25
set mouth_clearance    1.08

# Bumps stand on a square lattice of the bump pitch, centred on the die,
# with the nets alternating. The M8 and M9 straps of each net repeat eight
# times in a bump pitch, so every pad sees the same straps under it.
set bump_pitch         50.0
set bump_pad           16.0
set bump_edge          1.0
set bump_layer         M9
set bump_feed_step     2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable        scan_en
# Chain 35 takes the pclk flops after a share of the clk flops, so that
# every top chain is at most as long as a slice chain. Chain 35 lies
# westmost, nearest the APB registers.
set scan_chains_clk    {35 32 33 34}
set scan_chains_pclk   {35}
set scan_clock_order   {clk pclk}
set scan_lockup_cell   DLLx1_ASAP7_75t_R
set scan_block_chains  4
set scan_out_buffer    BUFx2_ASAP7_75t_R
set scan_end_avoid     {stage_q}
# The scan port buffers stand at the spine, 141 um from their pins on the
# south edge. With BUFx4f in RVT, scan_in[13] missed setup at 1 GHz by
# 1.4 ps (R17), so they are the larger LVT buffer.
set scan_port_buffer   BUFx12f_ASAP7_75t_L
set reset_ports        {rst_n presetn}
set port_buffer_cell   BUFx2_ASAP7_75t_R
set fast_input_ports   {seq_gnt_ready}
set fast_input_buffer  BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every logic cell of the spine and channel has a spare group within
# spare_reach. Each register block gets six groups, stacked with the other's
# in the channel below the spine, clk for the core block and pclk for the
# APB block.
set spare_reach        25.0
set spare_blocks       {clk pclk}
set spare_block_groups 6
set spare_block_pitch  8.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set min_routing_layer  M2
set max_routing_layer  M7
set place_seed         1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk runs on wide M6 and M7 from the southwest pin up the west margin
# and along the spine to four column taps, with a repeater at least every
# trunk step.
set clock_port         clk
set clock_slice_pin    clk
set clock_trunk_cell   BUFx16f_ASAP7_75t_SL
set clock_tap_cell     BUFx16f_ASAP7_75t_SL
set clock_trunk_step   110.0
set clock_trunk_layers M6-M7
set clock_leaf_cells   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     40
set clock_max_slew     50

# The flow's hold slack at FF ran 3 to 4 ps above the sign-off timer's, so
# hold is repaired to 10 ps.
set hold_margin        10

# Routing took the fast corner's hold from 10 ps to 2 ps (R11), so the ECO
# repairs hold on the routed wires. Sign-off picks the reference register
# of the port delays in a session of one corner, and its pick put an input
# path 11 ps below the flow's reading (R11: -1.5 ps at cmp1_event[61], where
# the flow read +9.4 ps), so the margin is 15 ps.
set eco_hold_margin    15

# Hold is mended with delay cells in RVT, the slowest threshold, which give
# the most delay a cell.
set hold_cells         {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# FRAG_RESERVE and PARITY_SLICES take write data bits 7 to 0, so bits 31 to
# 8 have no load.
set unread_inputs      {apb_pwdata*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Over the slices only M7 is free, so the spine's own layers carry the buses.
set route_adjustment   {M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_seed         1

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# Decaps take every gap of four sites and more, fillers the rest.
set filler_cells       {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3
set supply_volts       0.7

# ==============================================================================
# settings.tcl : layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

set threads          8
set signal_layers    M2-M7
set clock_layers     M4-M7
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Rows are 0.27 um and sites 0.054 um. The margin is a whole number of rows,
# sites and M1 tracks. 604 rows and 4537 sites give a core of 244.998 x 163.08 um.
set core_margin      2.16
set core_rows        604
set core_sites       4537

# Pool macros stand in one row flush with the core's north edge. Their bottom
# edge then lies at 81.24 um, which is 0.024 um past a multiple of 0.048, so
# that the mirrored signal pins sit on M4 tracks. The halves of a pair stand
# pair_gap apart, as the router's checker takes obstructions that meet for a
# fault. The five channels share what the macros leave of the core's width.
set pool_master      fakeram_256x128
set pool_channels    5
set pair_gap         0.432
set link_master      fakeregfile_128x64

# The two link macros stand back to back, pair_gap apart, in the middle of the
# logic band, their bottom edge on a multiple of 0.048 um so that their signal
# pins sit on M4 tracks.
set link_bottom      24.624

set macro_halo       2.0
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

# Pins: each interface's edge, layer, stretch and order stand in pins.tbl

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# M1 rails follow the rows. A strap of width w blocks the tracks whose wires
# would come within the wide-metal spacing (0.072 um) of it: 11 tracks for
# 0.544 um and 5 for 0.160 um. M7: two 0.544 um straps per 5.376 um (84
# tracks) take 22 tracks, 26.2% of the 30% allowed. M6, over the SRAMs alone:
# two 0.160 um straps per 3.84 um (60 tracks) take 10 tracks, 16.7% of the 20%
# allowed. 3.84 um is five pitches of the SRAMs' supply pins and the gap of
# 1.92 um five half pitches, so each M6 strap lies over a pin of its net.
set rail_width       0.018
set m7_width         0.544
set m7_pitch         5.376
set m7_offset        1.792
set m6_width         0.160
set m6_pitch         3.84
set m6_gap           1.92
set m67_cut_pitch    0.078
set link_m7_pairs    0

# Feed points of the top level on every M7 strap
set feed_pitch       40.0

# SRAM power of the specification, for the drop estimate
set macro_power_mw   {fakeram_256x128 8.0 fakeregfile_128x64 4.0}

# ------------------------------------------------------------------------------
# Placement and scan chains
# ------------------------------------------------------------------------------

set place_density    0.62
set place_seed       1
set port_buffer      BUFx4_ASAP7_75t_R
set strong_ports     {}
set scan_chains      10
set scan_chain_limit 1500
set sync_first_stage *sync*stage1*
set scan_in_delay    ""

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The trunk from the corner to the tree's root is 0.160 um wide on M6 and M7,
# which allow 0.032, 0.160, 0.288, 0.416 and 0.544 um. Its spacing of
# 0.096 um on them is three times the minimum and takes no more tracks than
# the wide-metal spacing of 0.072 um would. Lower layers keep their width at
# double spacing.
set cfg_gate_pattern *cfg_gate*
set trunk_driver     BUFx16f_ASAP7_75t_SL
set trunk_tap        BUFx16f_ASAP7_75t_SL
set trunk_layers     M6-M7
set trunk_widths     {M6:M7 0.160}
set trunk_spacings   {M2:M5 *2 M6:M7 0.096}
set tap_clearance    3.0
set clock_buffers    {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew   50
set leaf_buffer      BUFx12f_ASAP7_75t_SL
set leaf_min_loads   16
set gate_span        30.0
set cfg_delay_cell   BUFx2_ASAP7_75t_R

# Slack in ps kept in hand by repair after the tree
set setup_margin     10
set hold_margin      10
set slew_margin      20

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# Fill cells carry the rails alone, so they go in after detailed routing. The
# filler takes each gap's threshold implant, so every flavour is listed.
set route_time_limit 3600
set pin_column_layer M5
set pin_margin       0.024
set fill_cells       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

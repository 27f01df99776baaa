# ============================================================================
# settings.tcl
# Slice layout settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================
set utilization       0.62

# The slice outline follows from the top: four columns and two rows of
# slices with channels between them and the strip below must make a 1.30:1
# die (see the top's settings).
set top_ratio         1.30
set top_channel       12.0
set top_strip         66.0
set top_margin        5.0

# Slot SRAMs stand in back-to-back pairs along the north edge. Each channel
# between pairs takes two pin edges, each outer channel one.
set slot_master       fakeram_256x128
set page_master       fakeram7_64x256
set inner_channel_min 6.0
set macro_halo        2.0

# The page SRAMs stand side by side in the south-west corner, above a band of
# logic that keeps the pins below them reachable.
set south_band        20.0
set page_channel      10.0

# Pins on M5, west to east in the order of the top's strip below the column
set pin_layer         M5
set pin_groups        {ctl_ rd_ wr_ {clk rst_n scan_} tup_ mat_}
set pin_gap_tracks    16
set pin_clearance     0.06

set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25

# ============================================================================
# Power grid
# ============================================================================
set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.3
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         0.513

# ============================================================================
# Placement
# ============================================================================
set place_density     0.65
set scan_chains       8
set scan_band         5.0
set setup_margin      0.0

# Routing layers, also for the estimates of placement
set min_layer         M2
set min_clock_layer   M4
set max_layer         M6

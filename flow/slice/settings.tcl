# ============================================================================
# settings.tcl
# Slice layout settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================
# The outline was sized at RTL freeze (commit fa775f4) for 62% utilization
# and is fixed since
set utilization       0.62
set frozen_outline    {158.112 205.200}

# Slot SRAMs stand in back-to-back pairs along the north edge. Each channel
# between pairs takes two pin edges, each outer channel one.
set slot_master       fakeram_256x128
set page_master       fakeram7_64x256
set inner_channel_min 6.0
set pair_gap          0.05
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

# The abstract's M5 obstruction leaves each pin reachable from the south,
# at the M5 spacing to wide metal (0.072 um) and a little more
set pin_side_clearance 0.08
set pin_end_clearance 0.08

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

# The M6 stripes are the pins by which the top feeds the slice. VDD and VSS
# lie half a pitch apart, so that the top can run an M8 strap of the same net
# over each stripe and stack down onto it from its M7 straps. With stripes
# of 0.544 um the routed slice missed the clock by 43.8 ps at its frozen
# outline, so they keep the width of the signed-off slice, centred where the
# wide ones were.
set m6_width          0.288
set m6_spacing        2.412
set m6_pitch          5.4
set m6_offset         1.478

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

# ============================================================================
# Clock tree and timing repair
# ============================================================================
# The tree is estimated on M5, whose resistance (19 ohm/um) is far below
# the platform's default for clock wires. Skew is bounded so that the port
# registers stay within 30 ps of the mean arrival, as sign-off asks.
set clock_layer       M5
set clock_max_skew    25.0
set timing_corners    {SS FF}

# Each SRAM's clock pin is fed from the register tree so that it comes
# 20 ps ahead of its nearest flops at FF, by a strong buffer at the tap and
# one at the pin.
set macro_clock_advance 20.0
set macro_tap_buffer  BUFx12f_ASAP7_75t_L
set macro_pin_buffer  BUFx12f_ASAP7_75t_L

# Hold inside a slice reads 4 to 6 ps worse in flat timing than alone, so
# the slice keeps that much in hand on top of its hold uncertainty.
set hold_margin       5.0
set cts_setup_margin  10.0

# ============================================================================
# Routing and fill
# ============================================================================
# ASAP7 has no antenna rules and no diode cell, so the antenna check after
# global routing is kept as a guard and repairs with metal bridges only.
set route_setup_margin 5.0
set route_iterations  64
set filler_masters    {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

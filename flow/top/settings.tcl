# ============================================================================
# settings.tcl
# Top layout settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================
# Two rows of four slices over a strip of top logic along the south edge.
# The strip is at least 66 um high and grows to bring the die to 1.30:1.
set die_ratio         1.30
set slice_master      hje_slice
set slice_columns     4
set slice_channel     12.0
set strip_min         66.0
set side_margin       5.0
set north_margin      5.0     ;# least space above the north row

# South pins on M5 from flow/top/south_pins.txt, west pins on M4
set south_layer       M5
set west_layer        M4
set pin_clearance     0.06
set west_pins         {apb_ clk rst_n scan_}

set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25
set macro_halo        2.0

# ============================================================================
# Power grid
# ============================================================================
# Rails and M5 straps feed the strip and channels. M8 and M9 run over the
# whole die, and M7 and M8 straps over the slices stack down to their M6
# pins. Each rail's bumps lie on a 35 um lattice, the two lattices half a
# pitch apart, and every M9 strap runs under one column of bumps.
set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.3
set bump_pitch        35.0
set bump_offset       17.5
set m8_width          1.6
set m8_pitch          17.5
set south_m8_straps   3
set m9_width          1.6
set upper_cut_pitch   0.114
# The stacks from M5 to M8 take few cuts across the wide strap, so that their
# M6 and M7 pads stay within the deck's 0.64 um largest width (M6.W.2,
# M7.W.2; top_final_7 broke both).
set stack_cuts        4

# Over the slices, M7 straps in pairs and an M8 strap over each of the
# slices' M6 stripes (5.4 um a net). On a 0.288 um M7 strap V6 takes bar
# cuts as wide as the strap, which meet V6.M7.AUX.2; square cuts inside a
# wider strap do not.
set slice_m7_width    0.288
set slice_m7_spacing  0.096
set slice_m7_pitch    4.892
set slice_m8_width    1.7
set slice_m8_pitch    5.4
set slice_v6_pitch    {0.34 0.078}
set slice_v7_pitch    0.078
# The sign-off drop takes each bump as its pad, 15 um long over the strap,
# drawn by five points along the strap
set bump_pad          15.0
set bump_pad_points   5

# ============================================================================
# Power for the grid-only drop
# ============================================================================
# 6 mW per fakeram_256x128 and 4 mW per fakeram7_64x256 give 56 mW of SRAM
# in each slice. The logic is taken at 1.56 uW a cell (56 mW for the 36,000
# cells of a slice, 53 mW for the 34,000 of the top), so the die draws
# 8 x 112 + 53 = 949 mW.
set supply_voltage    0.63
set slice_sram_power  0.056
set slice_logic_power 0.056
set top_logic_power   0.053
set drop_limit_pct    2.0

# Sheet (ohm a square) and cut (ohm a cut) resistances of the sign-off
# analysis
set sheet_resistance {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
  M5 0.463  V5 11.8  M6 0.38   V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3
  M9 0.401  V9 6.3
}

# ============================================================================
# Placement
# ============================================================================
# The mouths of the closed channels, in the row channel and at the strip's
# north edge, packed to about 95% with repair buffers and ended the route
# with most of its M2 and M4 violations. A lower density and one free site
# each side of every cell leave room for the pins' access there.
set place_density     0.50
set cell_padding      1

# Cells within 8 um of a channel between slices and 10 um of its end take
# three free sites each side
set mouth_margin      8.0
set mouth_depth       10.0
set mouth_padding     3
set scan_band         5.0
set slice_chains      8
set setup_margin      0.0

# Routing layers, also for the estimates of placement. M8 and M9 carry
# power only.
set min_layer         M2
set min_clock_layer   M4
set max_layer         M7

# Until global routing, signal wires are estimated on M5. The kit's mean
# value is 2.6 times M7's resistance and 1.7 times M5's, and on the top's
# long nets it made repair chain buffers that the routed wires did not need.
set signal_layer      M5

# The global route of the floorplan reports these layers at its cuts
set cut_layers        {M4 M6}
set cut_step          10.0

# ============================================================================
# Clock tree and timing repair
# ============================================================================
# The tree is estimated on M5, as in the slice. It balances the top's flops
# against the slices' own insertion delay, which their timing views give,
# and reaches the north row through buffers in the channels.
set clock_layer       M5
set clock_max_skew    25.0
set timing_corners    {SS FF}
set hold_margin       5.0
set cts_setup_margin  10.0

# ============================================================================
# Routing and fill
# ============================================================================
# The kit gives M8 and M9 no resistance, which stops the drop analysis, so
# they take the values of the extraction rules (kilohm per um).
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

set route_setup_margin 5.0
set route_iterations  64

# The ECO stage repairs on extracted wires after routing, in up to three
# rounds, each routed and extracted again
set eco_rounds        3
set eco_setup_margin  5.0
set eco_hold_margin   2.0
# Hold slack that a path keeps when the ECO takes out one of its hold buffers
set hold_prune_margin 5.0
set filler_masters    {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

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
# whole die, and via stacks take M9 down to the slices' M6 pins. Each rail's
# bumps lie on a 35 um lattice, the two lattices half a pitch apart, and
# every M9 strap runs under one column of bumps.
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
set m9_width          1.6
set upper_cut_pitch   0.114
# The stacks from M5 to M8 and from the slices' M6 pins to M9 take few cuts
# across the wide strap, so that their M6 and M7 pads stay within the deck's
# 0.64 um largest width (M6.W.2, M7.W.2; top_final_7 broke both). On the
# slices' 0.288 um stripes V6 takes bar cuts 0.288 um long, which the
# generator set 0.322 um apart, 34 nm from each other against the deck's
# 45 nm (V6.S.1-2-3): their pitch across the strap is 0.34 um.
set stack_cuts        4
set slice_stack_cuts  2
set slice_stack_pitch {0.34 0.114}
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
set filler_masters    {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Bewdley-HJE slice: limits of the specification
kind = "block"
kit = "asap7"
cells = 72000                    # slice estimate 36,000 cells, ceiling at twice that

[limits]
ir_drop_pct = 1.0                # slice share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Outline fixed at RTL freeze: 158.112 x 205.200 um, from 62% utilization
[[goal]]
figure = "die_area_um2"
max = 32445

# Bewdley-HJE top: limits of the specification
kind = "block"
kit = "asap7"
cells = 68000                    # top estimate 34,000 cells, ceiling at twice that

[limits]
ir_drop_pct = 2.0                # top share of the 3% static drop per rail, bumps to slice pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Port budgets by interface
[[timing.port]]
name = ["clk", "apb_pclk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["apb_*", "scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the testbench
[[goal]]
figure = "bench_probe_rate"
min = 3.96

[[goal]]
figure = "bench_build_rate"
min = 1.98

[[goal]]
figure = "bench_hit_latency_max"
max = 17

# Outline fixed at RTL freeze: 677.808 x 521.370 um, 1.3:1, long side south
[[goal]]
figure = "die_area_um2"
max = 353389

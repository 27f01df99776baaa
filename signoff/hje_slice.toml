# ============================================================================
# hje_slice.toml
# Sign-off configuration of the slice
# ============================================================================

include = "signoff/hje_slice.limits.toml"
design  = "designs/hje_slice.json"

[files]
synth = "build/hje_slice/synth.v"
def   = "build/hje_slice/final.def"
gds   = "build/hje_slice/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/hje_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/hje_slice.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The top reaches a slice input from a column station in 0.6 T, and the
# slice reaches its pin from an output flop in 0.3 T (Design Specification,
# timing budgets).
[[timing.port]]
name      = ["clk"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.020, 0.425]
output_ns = [-0.015, 0.496]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.020, 6.0]
output_ns = [-0.015, 7.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "test=workload"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["rd_resp[0]", "wr_b_resp[0]", "wr_b_resp[1]"]
reason = "an error response is RRESP[1]; write responses are counted, and their errors are raised by the top, which sees BRESP at its pins"

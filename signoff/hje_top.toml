# ============================================================================
# hje_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/hje_top.limits.toml"
design  = "designs/hje_top.json"
patience = 3

[files]
synth = "build/hje_top/synth.v"
def   = "build/hje_top/final.def"
gds   = "build/hje_top/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/hje_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/hje_top.sdc"]

# ============================================================================
# Hardened slice and SRAMs
# ============================================================================
[[macro]]
name = "hje_slice"
lef  = "build/hje_slice/hje_slice.lef"
gds  = "build/hje_slice/final.gds"
lib  = { slow = "build/hje_slice/hje_slice_ss.lib", typical = "build/hje_slice/hje_slice_tt.lib", fast = "build/hje_slice/hje_slice_ff.lib" }
report = "build/signoff/hje_slice/report.json"

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "outside reset pins, synchronized in their own domains"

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

# ============================================================================
# hje_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/hje_top.limits.toml", "signoff/hje_top_bumps.toml"]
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

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.reset_ack", "u_control.core_busy", "u_control.core_done",
          "u_control.reset_flag", "u_control.axi_err", "u_control.fatal_irq", "u_control.reload_ovf"]
reason = "request, busy, done, reset flag and acknowledge levels of the register handshake and the interrupt levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_write", "u_apb.request_wdata", "u_apb.request_addr"]
to     = ["u_control.write", "u_control.wdata", "u_control.addr"]
reason = "held while the request is high, and taken once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_control.response_error", "u_control.response_rdata"]
to     = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "held while done is high, and taken once the synchronized done rises"

# ============================================================================
# Fixed AXI fields and the APB byte address
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arqos",
          "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awcache", "m_axi_awprot", "m_axi_awqos"]
reason = "every burst is INCR of 32-byte beats, normal non-secure data, modifiable and bufferable, with no lock or QoS (Interface Specification, section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "test=workload"

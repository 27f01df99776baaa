# ============================================================================
# power.tcl
# Slice power grid to M6 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps over the whole slice. The M6 straps are the pins
# by which the top feeds the slice.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro, taken up by the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $slot_master $page_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

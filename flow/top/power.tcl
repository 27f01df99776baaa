# ============================================================================
# power.tcl
# Top power grid on M8 and M9, stacked down to the slices
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps serve the strip and channels. M6 and M7 stay free for
# the buses, and M8 and M9 cover the die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
# The M9 straps run to the die's edges, so that the bump rows nearest the
# north and south edges land on them (top_final_6 stopped the VDD straps at
# their lowest M8 strap, 12 um up, and its south edge dropped 33 mV).
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_offset - $m9_width}] -extend_to_boundary \
  -pitch $bump_pitch -offset [expr {$bump_offset / 2 - $m9_width / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The generator's via arrays from M6 upward stand closer than the deck's cut
# spacing (V6 wants 0.078 um of pitch, V8 0.114 um), so every stack through
# them takes the larger pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $upper_cut_pitch -max_rows $stack_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# Each slice takes its supply on its M6 pins from the M9 straps above. The
# core grid stops at the slices, so each row of slices gets M8 straps of its
# own, on the same tracks as the core's and out to the slices' edges, to carry
# the channels' supply across to the M9 straps.
set rows [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    dict lappend rows [lindex [$inst getLocation] 1] [$inst getName]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set row 0
dict for {y names} $rows {
  set offset [expr {fmod($m8_pitch / 4 - double($y) / $dbu, $m8_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $m8_pitch}]
  }
  define_pdn_grid -name slices_$row -voltage_domains CORE -macro -instances $names -halo {0 0 0 0}
  add_pdn_stripe -grid slices_$row -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset $offset -extend_to_boundary
  add_pdn_connect -grid slices_$row -layers {M6 M9} -cut_pitch $slice_stack_pitch -max_columns $slice_stack_cuts
  add_pdn_connect -grid slices_$row -layers {M8 M9} -cut_pitch $upper_cut_pitch
  incr row
}

pdngen

# ============================================================================
# power.tcl
# Top power grid, with M7 and M8 straps over the slices
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps serve the strip and channels. M6 and M7 stay free for
# the buses there, and M8 and M9 cover the die. The M8 straps stand 17.5 um
# apart per net. With them 8.75 um apart over the whole strip, their stacks
# down to M5 crowded the channel ends at the strip's north edge, and the
# route ended with 192 violations there; so only the strip's south part,
# whose cells dropped most (16.6 mV on VDD), takes a second set between them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
# The second set starts with VDD. Both sets started with VSS in x25, which
# left VDD's lowest M8 strap 13 um up, and the cells below it, fed along the
# M5 straps, dropped up to 15.7 mV on VDD.
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 2}] -number_of_straps $south_m8_straps -starts_with POWER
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

# ============================================================================
# Over the slices
# ============================================================================
# The analysis of a slice's load puts it at the middle and the two ends of
# each M6 pin stripe. Pairs of M7 straps cross every stripe, one pair astride
# the slice's middle and one near each end, and each crossing takes a stack
# up to an M8 strap that lies over the stripe. The M8 straps carry the
# current sideways to the M9 straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set stripes {}
foreach mpin [[$master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$master getWidth] / 2} {
      lappend stripes [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
  }
}
if {![llength $stripes]} {
  error "power: $slice_master has no M6 stripe of VDD across it"
}
set m7_offset [expr {fmod(($slice_width - 2 * $slice_m7_width - $slice_m7_spacing) / 2 + $slice_m7_width / 2, $slice_m7_pitch)}]
set m8_offset [expr {fmod([lindex [lsort -real $stripes] 0], $slice_m8_pitch)}]

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    dict lappend rows [lindex [$inst getLocation] 1] [$inst getName]
  }
}
set row 0
dict for {y names} $rows {
  define_pdn_grid -name slices_$row -voltage_domains CORE -macro -instances $names -halo {0 0 0 0}
  add_pdn_stripe -grid slices_$row -layer M7 -width $slice_m7_width -spacing $slice_m7_spacing \
    -pitch $slice_m7_pitch -offset $m7_offset -starts_with POWER
  add_pdn_stripe -grid slices_$row -layer M8 -width $slice_m8_width \
    -spacing [expr {$slice_m8_pitch / 2 - $slice_m8_width}] -pitch $slice_m8_pitch -offset $m8_offset -starts_with POWER
  # V6 takes bar cuts the width of the M7 strap, 0.078 um apart along it
  add_pdn_connect -grid slices_$row -layers {M6 M7} -cut_pitch $slice_v6_pitch
  add_pdn_connect -grid slices_$row -layers {M7 M8} -cut_pitch $slice_v7_pitch
  add_pdn_connect -grid slices_$row -layers {M8 M9} -cut_pitch $upper_cut_pitch
  incr row
}

pdngen

# ============================================================================
# pins.tcl
# Pin rows on a die edge, clear of power straps
# ============================================================================

# Tracks of a vertical layer between x0 and x1 that keep clear of the power
# straps. Each strap pair starts at offset + k * pitch and covers the given
# width, and a pin keeps the given clearance from it.
proc free_tracks {layer x0 x1 strap_offset strap_pitch strap_width clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  foreach x [$grid getGridX] {
    set um [expr {double($x) / $dbu}]
    if {$um < $x0 || $um > $x1} {
      continue
    }
    set phase [expr {fmod($um - $strap_offset + $clearance, $strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_pitch}]
    }
    if {$phase < $strap_width + 2 * $clearance} {
      continue
    }
    lappend tracks $um
  }
  return $tracks
}

# Place groups of pins west to east along the south edge, one group after
# another with a gap, spread evenly over the free tracks.
proc place_south_pins {groups layer tracks gap_tracks} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set slots [expr {$count + $gap_tracks * ([llength $groups] - 1)}]
  set step [expr {[llength $tracks] / double($slots)}]
  if {$step < 1.0} {
    error "place_south_pins: $count pins do not fit on [llength $tracks] tracks"
  }

  # Each pin moves onto the manufacturing grid, which is expected
  suppress_message PPL 70
  set slot 0
  foreach group $groups {
    foreach pin $group {
      set x [lindex $tracks [expr {int($slot * $step)}]]
      place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
      incr slot
    }
    incr slot $gap_tracks
  }
  unsuppress_message PPL 70
  return $count
}

# Ports of the block whose names start with one of the prefixes, in bit order
proc ports_by_prefix {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

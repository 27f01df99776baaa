# ============================================================================
# strip_cones.tcl
# Logic of strip-to-strip paths taken out of the row channel
# ============================================================================
# The W chain's multiplexer of a column takes the chain from the column to
# its east, the south slice's beat and the north slice's beat, and drives a
# register in the strip. The placement put 469 such cells in the row channel
# beside the north slice's pins, so that the chain crossed the south row up
# and back down in one cycle: in x28 1,168 registers of the strip had a path
# through the row channel that starts in the strip, and every failing setup
# path of the W chain was one of them (u_column3.beat_chain[35] to
# u_column2.beat_chain[35], two wires of about 100 ps each). A cell in the
# row channel whose inputs come from the strip and whose outputs reach the
# strip is moved into the strip, next to the cells that it joins there, so
# that only the north slice's signal crosses, once. The cells are left where
# a legalisation puts them.

# Row geometry of the slices: the south row's lower and upper edges
proc south_row_edges {} {
  global slice_master
  set block [ord::get_db_block]
  set lower ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      set y [[$inst getBBox] yMin]
      if {$lower eq "" || $y < $lower} {
        set lower $y
      }
    }
  }
  set upper ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master && [[$inst getBBox] yMin] == $lower} {
      set y [[$inst getBBox] yMax]
      if {$upper eq "" || $y < $upper} {
        set upper $y
      }
    }
  }
  if {$lower eq "" || $upper eq ""} {
    error "south_row_edges: no slice found"
  }
  return [list $lower $upper]
}

# Signal nets of an instance's inputs or outputs
proc cone_nets {inst outputs} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$outputs ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend nets $net
    }
  }
  return $nets
}

proc pull_strip_cones {step} {
  global slice_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [south_row_edges] lower upper
  set target_y [expr {$lower - round(2.0 * $dbu)}]

  # Where each instance stands: strip, channel (movable logic above the
  # south row) or other (north slices and fixed or clock cells)
  set where [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set y [lindex [$inst getLocation] 1]
    if {[$master getName] eq $slice_master} {
      dict set where [$inst getName] [expr {[[$inst getBBox] yMin] == $lower ? "strip" : "other"}]
    } elseif {$y < $lower} {
      dict set where [$inst getName] strip
    } elseif {$y >= $upper && ![$master isSequential] && ![$inst isFixed] && [llength [cone_nets $inst 1]]} {
      dict set where [$inst getName] channel
    } else {
      dict set where [$inst getName] other
    }
  }

  # Channel cells with a source in the strip, following channel cells back
  set from_strip [dict create]
  set pending {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set strip_driver [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict get $where [[$iterm getInst] getName]] eq "strip"} {
        set strip_driver 1
      }
    }
    if {!$strip_driver} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict get $where $name] eq "channel" && ![dict exists $from_strip $name]} {
        dict set from_strip $name 1
        lappend pending [$iterm getInst]
      }
    }
  }
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      foreach net [cone_nets $inst 1] {
        foreach iterm [$net getITerms] {
          set name [[$iterm getInst] getName]
          if {[$iterm isInputSignal] && [dict get $where $name] eq "channel" && ![dict exists $from_strip $name]} {
            dict set from_strip $name 1
            lappend next [$iterm getInst]
          }
        }
      }
    }
    set pending $next
  }

  # Of those, the cells with a load in the strip, following channel cells on
  set to_strip [dict create]
  set pending {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set strip_load [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict get $where [[$iterm getInst] getName]] eq "strip"} {
        set strip_load 1
      }
    }
    if {!$strip_load} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && [dict exists $from_strip $name] && ![dict exists $to_strip $name]} {
        dict set to_strip $name 1
        lappend pending [$iterm getInst]
      }
    }
  }
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      foreach net [cone_nets $inst 0] {
        foreach iterm [$net getITerms] {
          set name [[$iterm getInst] getName]
          if {[$iterm isOutputSignal] && [dict exists $from_strip $name] && ![dict exists $to_strip $name]} {
            dict set to_strip $name 1
            lappend next [$iterm getInst]
          }
        }
      }
    }
    set pending $next
  }

  # Each cell goes below the south row's edge at the mean x of the strip
  # cells and pins that it joins, or its own x where it joins none directly
  set moved 0
  dict for {name flag} $to_strip {
    set inst [$block findInst $name]
    set sum 0
    set count 0
    foreach net [concat [cone_nets $inst 0] [cone_nets $inst 1]] {
      foreach iterm [$net getITerms] {
        if {[dict get $where [[$iterm getInst] getName]] eq "strip"} {
          incr sum [lindex [$iterm getAvgXY] 1]
          incr count
        }
      }
    }
    set x [expr {$count ? $sum / $count : [lindex [$inst getLocation] 0]}]
    $inst setLocation $x $target_y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "strip cones ($step): $moved of [dict size $from_strip] row-channel cells fed from the strip moved into the strip"
}

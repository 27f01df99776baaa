# ============================================================================
# south_branches.tcl
# Cells that feed a south slice's pin from the row channel
# ============================================================================
# A net into pins of both slices of a column is drawn by the north slice's
# pins into the row channel, and the placement's buffering then leaves the
# south pin on a branch that starts there: in x23, 275 of the south slices'
# 1,736 input pins were driven from the row channel, u_slice3/rd_data[159]
# by wires of about 420 um to a pin 9 um from its register. For each such
# pin the cells that feed it from north of the south row's lower edge are
# moved into the strip below the pin: its driver, and the buffers and
# inverters before that one. Only the north branch then crosses the south
# row. The cells are left where a legalisation puts them.

proc south_slices {} {
  global slice_master slice_columns
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slices $inst
    }
  }
  return [lrange [by_name $slices] 0 [expr {$slice_columns - 1}]]
}

# The instance that drives a net, or "" for a port or a block
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[$inst isBlock]} {
        return ""
      }
      return $inst
    }
  }
  return ""
}

# The one signal input's net of a buffer or inverter, or "" for other cells
proc single_input_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  return ""
}

proc pull_south_branches {step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set south [south_slices]
  set edge [tcl::mathfunc::min {*}[lmap slice $south {[$slice getBBox] yMin}]]
  set target_y [expr {$edge - round(2.0 * $dbu)}]
  set pins 0
  set moved 0
  foreach slice $south {
    foreach iterm [$slice getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set x [lindex [$iterm getAvgXY] 1]
      set net [$iterm getNet]
      set pulled 0
      # Walk up from the pin while the driver stands north of the edge
      for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || [$driver isFixed]} {
          break
        }
        if {[lindex [$driver getLocation] 1] < $edge} {
          break
        }
        $driver setLocation $x $target_y
        $driver setPlacementStatus PLACED
        incr moved
        set pulled 1
        set net [single_input_net $driver]
        if {$net eq ""} {
          break
        }
      }
      incr pins $pulled
    }
  }
  puts "south branches ($step): $moved cells moved into the strip for $pins south pins"
}

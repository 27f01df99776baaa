# ============================================================================
# clock.tcl
# SRAM clock pins hung on the register tree
# ============================================================================

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the flops around them and costs hundreds of hold buffers.
# Their clock pins are therefore taken off the clock net before the tree is
# built and hung on the nearest register leaf after it.

# Clock pins of the named macros, disconnected from their nets
proc detach_macro_clocks {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detach_macro_clocks: [$inst getName] has no connected pin $pin_name"
    }
    $iterm disconnect
    lappend detached $iterm
  }
  return $detached
}

# A clock net is gated when a clock gate lies between it and the clock port
proc behind_clock_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
          && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  error "behind_clock_gate: no clock port above [$net getName]"
}

# Buffers of the tree that clock flops straight, with no clock gate above
# them, as {x y inst}
proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_flops 1
      }
    }
    if {!$clocks_flops || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [behind_clock_gate $net]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $inst]
  }
  return $leaves
}

# The net that drives a buffer's input
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
        && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  error "input_net: [$inst getName] has no connected input"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# New buffer from one net to a new net, placed at x y (database units)
proc clock_buffer {master_name name input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_buffer: no cell $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
      INPUT  { [$buffer findITerm [$mterm getName]] connect $input }
      OUTPUT { [$buffer findITerm [$mterm getName]] connect $output }
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Late arrival (ps) of the clock at a pin, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock_arrival: no rising clock at [get_full_name $pin]"
  }
  return $late
}

# Each pin is fed through a strong buffer placed at the driver of a tree net
# and a second buffer at the pin, which keeps the long wire to the pin off the
# tree and the slew at the pin sharp. The tree net starts at the input of the
# nearest register leaf and moves up a level at a time until the macro's
# clock comes the given time ahead of that leaf's flops at the given corner,
# which pays for the macro's hold time on the write side and lengthens the
# read side.
proc hang_on_register_tree {iterms advance corner tap_master pin_master} {
  set leaves [register_leaves]
  if {![llength $leaves]} {
    error "hang_on_register_tree: the clock tree has no register leaves"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set hung {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf x y inst
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }

    set tap [input_net $best]
    lassign [[net_driver $tap] getLocation] tap_x tap_y
    set macro [$iterm getInst]
    set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
    set trunk [clock_buffer $tap_master ${name}_tap $tap $tap_x $tap_y]
    set feed [clock_buffer $pin_master $name $trunk $pin_x $pin_y]
    $iterm connect $feed
    lappend hung [list $iterm $best [[ord::get_db_block] findInst ${name}_tap]]
  }

  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry iterm leaf trunk_buffer
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set leaf_output ""
    foreach leaf_pin [$leaf getITerms] {
      if {[$leaf_pin getIoType] eq "OUTPUT"} {
        set leaf_output [get_pins [$leaf getName]/[[$leaf_pin getMTerm] getName]]
      }
    }
    set target [expr {[clock_arrival $leaf_output $corner] - $advance}]
    set levels 1
    while {[clock_arrival $pin $corner] > $target} {
      set tap [input_net $trunk_buffer]
      set driver [net_driver $tap]
      if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
        break
      }
      set parent [input_net $driver]
      if {[net_driver $parent] eq ""} {
        break
      }
      foreach trunk_pin [$trunk_buffer getITerms] {
        if {[$trunk_pin getIoType] eq "INPUT" && [$trunk_pin getNet] eq $tap} {
          $trunk_pin disconnect
          $trunk_pin connect $parent
        }
      }
      lassign [[net_driver $parent] getLocation] tap_x tap_y
      $trunk_buffer setLocation $tap_x $tap_y
      estimate_parasitics -placement
      incr levels
    }
    puts [format "clock: %s %d levels above %s, %.1f ps at %s against %.1f ps for its flops" \
      [get_full_name $pin] $levels [$leaf getName] [clock_arrival $pin $corner] $corner [expr {$target + $advance}]]
  }
}

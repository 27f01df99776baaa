# ============================================================================
# pin_stages.tcl
# Head registers of the AXI pin stages placed at their pins
# ============================================================================
# A pin stage holds its head in two registers, and a copy of the head select
# per eight pins chooses between them in front of the pins. The global
# placement put the W FIFO's head with its ring, at x 40 to 122 um beside
# the end of the W chain, while its pins lie at x 161 to 272 um, so that
# m_axi_wready reached the head select through about 235 ps and the data
# left through a wire of up to 200 um (build x32: -31.5 ps at SS in the
# flow's extraction as sign-off does it). After the placement each data pin's
# multiplexer and its two head registers are moved to the pin, each copy of
# the head select to the mean x of the pins that it serves, and the stage's
# other registers behind the ready input (its flags) to the ready pin; the
# logic between the ready input and these registers follows them. The
# ring stays where the placement put it, since its path into the head has a
# whole cycle. The cells are left where a legalisation puts them.

# Ready input and data outputs of the pin stages, by the instance path of
# their stage
set pin_stage_ports {
  u_axi.u_write.u_fifo           m_axi_wready  {m_axi_wdata* m_axi_wstrb* m_axi_wlast}
  u_axi.u_write_request.u_out    m_axi_awready {m_axi_awaddr* m_axi_awlen* m_axi_awid*}
  u_axi.u_read_request.u_out     m_axi_arready {m_axi_araddr* m_axi_arlen* m_axi_arid*}
}

# The driver of a net, or "" where a port or nothing drives it
proc pin_stage_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The logic cells and registers behind a net, through at most depth logic
# cells; registers end the walk
proc pin_stage_cone {net depth} {
  set logic {}
  set registers {}
  set nets [list $net]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set inst [pin_stage_driver $net]
      if {$inst eq ""} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
        continue
      }
      lappend logic $inst
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND CLOCK}} {
          lappend next $input
        }
      }
    }
    set nets $next
  }
  return [list [lsort -unique $logic] [lsort -unique $registers]]
}

# The registers and logic cells in front of a net, through at most depth
# logic cells
proc pin_stage_loads {net depth} {
  set registers {}
  set logic {}
  set nets [list $net]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
          continue
        }
        lappend logic $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [list [lsort -unique $registers] [lsort -unique $logic]]
}

# Each logic cell goes to the mean place of its loads, repeated as deep as
# the cone, so that a cell follows the registers that it drives. A port's
# own buffer stays at its pin.
proc pull_to_loads {cells depth} {
  set movable {}
  foreach inst $cells {
    set at_port 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        set at_port 1
      }
    }
    if {!$at_port && ![$inst isFixed]} {
      lappend movable $inst
    }
  }
  for {set round 0} {$round < $depth} {incr round} {
    foreach inst $movable {
      set xs {}
      set ys {}
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  return [llength $movable]
}

proc pull_pin_stages {step} {
  global pin_stage_ports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The multiplexers go one row up from the die's south edge and the head
  # registers two rows above them
  set logic_y [expr {round(0.27 * $dbu)}]
  set register_y [expr {round(0.81 * $dbu)}]

  set moved 0
  set pins 0
  foreach {stage ready ports} $pin_stage_ports {
    set copies [dict create]
    set ready_bterm [$block findBTerm $ready]
    if {$ready_bterm eq "NULL"} {
      error "pull_pin_stages: no port $ready"
    }
    set box [$ready_bterm getBBox]
    set ready_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set flags 0
    lassign [pin_stage_loads [$ready_bterm getNet] 8] ready_registers ready_logic
    foreach inst $ready_registers {
      set name [$inst getName]
      if {[string match "$stage.*" $name] && ![string match "$stage.select_copy*" $name]} {
        $inst setLocation $ready_x $register_y
        $inst setPlacementStatus PLACED
        incr moved
        incr flags
      }
    }
    if {!$flags} {
      error "pull_pin_stages: no flag of $stage behind $ready"
    }
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set match 0
      foreach port $ports {
        if {[string match $port $name]} {
          set match 1
          break
        }
      }
      if {!$match} {
        continue
      }
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      lassign [pin_stage_cone [$bterm getNet] 8] logic registers
      set heads {}
      foreach register $registers {
        set register_name [$register getName]
        if {![string match "$stage.*" $register_name]} {
          continue
        }
        if {[string match "$stage.select_copy*" $register_name]} {
          dict lappend copies $register_name $x
        } elseif {[string match "$stage.head_*" $register_name]} {
          lappend heads $register
        }
      }
      if {![llength $heads]} {
        error "pull_pin_stages: no head register of $stage behind $name"
      }
      foreach inst $logic {
        if {[$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} {
          continue
        }
        $inst setLocation $x $logic_y
        $inst setPlacementStatus PLACED
        incr moved
      }
      foreach inst $heads {
        $inst setLocation $x $register_y
        $inst setPlacementStatus PLACED
        incr moved
      }
      incr pins
    }
    dict for {name xs} $copies {
      set inst [$block findInst $name]
      set mean [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      $inst setLocation $mean $register_y
      $inst setPlacementStatus PLACED
      incr moved
    }
    # The logic between the ready input and those registers follows them
    incr moved [pull_to_loads $ready_logic 8]
  }
  if {!$pins} {
    error "pull_pin_stages: no port of a pin stage found"
  }
  puts "pin stages ($step): $moved cells of $pins data pins moved to their pins"
}

# ============================================================================
# report.tcl
# Stage reports: timing, area and the flow gate figures
# ============================================================================

# Worst slack or total negative slack at one corner (min or max)
proc corner_slack {kind side timing_corner} {
  global corners
  set scene {}
  if {[llength $corners] > 1} {
    set scene [list -corner $timing_corner]
  }
  if {$kind eq "worst"} {
    return [sta::worst_slack -$side {*}$scene]
  }
  return [sta::total_negative_slack -$side {*}$scene]
}

# Timing of a stage at each loaded corner, with the worst paths, the area and
# the threshold-voltage mix
proc report_stage {level stage} {
  global build_root corners
  set dir $build_root/$level/reports
  file mkdir $dir
  set prefix $dir/$stage

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
  report_design_area > $prefix.area.rpt

  # Cells by threshold voltage, taps, end caps and fillers aside
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create L 0 SL 0 R 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set die [$block getCoreArea]
  set core_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set summary [open $prefix.summary w]
  puts $summary [format "wns_ps %.1f" $wns]
  puts $summary [format "tns_ps %.1f" $tns]
  puts $summary [format "hold_ps %.1f" $hold]
  foreach timing_corner $corners {
    puts $summary [format "wns_ps_%s %.1f" $timing_corner [corner_slack worst max $timing_corner]]
    puts $summary [format "tns_ps_%s %.1f" $timing_corner [corner_slack total max $timing_corner]]
    puts $summary [format "hold_ps_%s %.1f" $timing_corner [corner_slack worst min $timing_corner]]
  }
  puts $summary [format "cells %d" $cells]
  puts $summary [format "slvt_pct %.1f" $slvt]
  puts $summary [format "cell_area_um2 %.0f" $cell_area]
  puts $summary [format "macro_area_um2 %.0f" $macro_area]
  puts $summary [format "core_area_um2 %.0f" $core_area]
  puts $summary [format "utilization_pct %.1f" $utilization]
  close $summary

  set by_corner {}
  foreach timing_corner $corners {
    lappend by_corner [format "%s WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $timing_corner \
      [corner_slack worst max $timing_corner] [corner_slack total max $timing_corner] \
      [corner_slack worst min $timing_corner]]
  }
  puts [format "%s %s: %s, %d cells (SLVT %.1f%%), utilization %.1f%%" \
    $level $stage [join $by_corner "; "] $cells $slvt $utilization]
}

# ============================================================================
# Flow gate
# ============================================================================
# One line a figure, ended by "end". The flow gate of the checks fails the
# stage on any count above zero and on negative slack that is not pending.

# Macros that are not placed, not fixed, outside the core or overlapping
proc illegal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr illegal
      continue
    }
    foreach other $macros {
      if {$other eq $inst} {
        break
      }
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
          && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        incr illegal
      }
    }
  }
  return $illegal
}

# Supply pins of instances that no supply net reaches
proc unconnected_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# Signal nets with more than one pin and no routed wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Unconstrained endpoints as check_setup counts them
proc unconstrained_endpoints {file} {
  check_setup -verbose -unconstrained_endpoints > $file
  # The timer lists an input port that drives nothing (the ignored APB
  # address bits) as an endpoint. No path ends there, so such ports are not
  # counted; every other name in the list is.
  set count 0
  set listed 0
  set named 0
  set listing [open $file]
  foreach line [split [read $listing] "\n"] {
    if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $line -> found]} {
      incr listed $found
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      incr named
      set port [get_ports -quiet $name]
      if {$port ne "" && [get_property $port direction] eq "input"} {
        continue
      }
      incr count
    }
  }
  close $listing
  if {$named != $listed} {
    error "unconstrained endpoint list in $file does not match its count"
  }
  return $count
}

# Shapes of each supply net that the grid check finds apart from the rest
proc power_grid_faults {file} {
  set faults 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $file.$net} message]} {
      puts "power grid: $net: $message"
      incr faults
    }
  }
  return $faults
}

# routed: 1 once detailed routing has run, with its violation count
proc report_gate {level stage {routed 0} {drc_violations 0}} {
  global build_root corners unmatched_constraints
  set dir $build_root/$level/reports
  file mkdir $dir
  set prefix $dir/$stage

  set placement 0
  if {[catch {check_placement -report_file_name $prefix.placement.rpt} message]} {
    puts "placement: $message"
    set placement 1
  }

  set figures [list \
    level                   $level \
    stage                   $stage \
    unconstrained_endpoints [unconstrained_endpoints $prefix.unconstrained.rpt] \
    unmatched_constraints   $unmatched_constraints \
    illegal_macros          [illegal_macros] \
    placement_violations    $placement \
    unconnected_supply_pins [unconnected_supply_pins] \
    power_grid_faults       [power_grid_faults $prefix.grid]]
  if {$routed} {
    lappend figures unrouted_nets [unrouted_nets] drc_violations $drc_violations
  }
  foreach timing_corner $corners {
    lappend figures setup_wns_ps_$timing_corner [format %.1f [corner_slack worst max $timing_corner]]
    lappend figures setup_tns_ps_$timing_corner [format %.1f [corner_slack total max $timing_corner]]
    lappend figures hold_wns_ps_$timing_corner [format %.1f [corner_slack worst min $timing_corner]]
  }

  set gate [open $prefix.gate w]
  foreach {name value} $figures {
    puts $gate [format "%-24s %s" $name $value]
  }
  puts $gate end
  close $gate
}

# Markers of the router's own rule check on the whole layout
proc drc_violations {file} {
  drt::check_drc -output_file $file
  set count 0
  set listing [open $file]
  foreach line [split [read $listing] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $listing
  return $count
}

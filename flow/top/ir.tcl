# ============================================================================
# ir.tcl
# Grid-only static drop of the top floorplan
# ============================================================================

source flow/common/session.tcl
source flow/top/settings.tcl

open_stage hje_top floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_root/hje_top/reports
file mkdir $report_dir

# The kit gives M8 and M9 no resistance, so the extraction rules' values
# are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The strip's logic is spread by a placement of its own for this run
global_placement -density $place_density
detailed_placement
global_connect

# ============================================================================
# Slice loads
# ============================================================================
# The analysis would take a block's supply at a single point, so each slice
# is drawn instead by loads on the M9 straps at its via stacks, one per
# crossing of a strap with a slice pin of the same net. The loads share the
# slice's logic power evenly, and each SRAM's power goes to the loads over
# its own area (grown by half a bump pitch).
set loads $report_dir/ir_loads.lef
set lef [open $loads w]
foreach net {VDD VSS} use {POWER GROUND} {
  puts $lef "MACRO ir_load_$net\n  CLASS BLOCK ;\n  SIZE 0.4 BY 0.288 ;"
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;\n        RECT 0 0 0.4 0.288 ;\n    END\n  END $net"
  puts $lef "END ir_load_$net\n"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $loads

set srams {}
set listing [open $build_root/hje_slice/reports/macros.txt]
foreach line [split [read $listing] "\n"] {
  if {[llength $line] == 6} {
    lappend srams [lrange $line 1 end]
  }
}
close $listing
set sram_power [dict create fakeram_256x128 0.006 fakeram7_64x256 0.004]
set sram_total 0.0
foreach sram $srams {
  set sram_total [expr {$sram_total + [dict get $sram_power [lindex $sram 0]]}]
}
if {abs($sram_total - $slice_sram_power) > 1e-6} {
  error "ir: the slice's SRAMs draw [expr {1000 * $sram_total}] mW, the settings say [expr {1000 * $slice_sram_power}] mW"
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  set origin [$inst getLocation]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set strap_x {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set points {}
    foreach geometry [[$inst findITerm $net_name] getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M6"} {
        continue
      }
      foreach x [lsort -unique $strap_x] {
        if {$x > [$rect xMin] && $x < [$rect xMax]} {
          lappend points [list $x [expr {([$rect yMin] + [$rect yMax]) / 2}]]
        }
      }
    }
    set points [lsort -unique $points]
    if {![llength $points]} {
      error "ir: no via stacks reach [$inst getName]/$net_name"
    }

    set share [lrepeat [llength $points] [expr {$slice_logic_power / [llength $points]}]]
    set reach [expr {$bump_pitch / 2 * $dbu}]
    foreach sram $srams {
      lassign $sram master x0 y0 x1 y1
      set x0 [expr {[lindex $origin 0] + $x0 * $dbu - $reach}]
      set x1 [expr {[lindex $origin 0] + $x1 * $dbu + $reach}]
      set y0 [expr {[lindex $origin 1] + $y0 * $dbu - $reach}]
      set y1 [expr {[lindex $origin 1] + $y1 * $dbu + $reach}]
      set covered {}
      set index 0
      foreach point $points {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend covered $index
        }
        incr index
      }
      if {![llength $covered]} {
        error "ir: no via stack near a $master of [$inst getName]"
      }
      foreach index $covered {
        lset share $index [expr {[lindex $share $index] + [dict get $sram_power $master] / [llength $covered]}]
      }
    }

    set master [[ord::get_db] findMaster ir_load_$net_name]
    foreach point $points power $share {
      set load [odb::dbInst_create $block $master ir_load_$count]
      $load setLocation [expr {[lindex $point 0] - 200}] [expr {[lindex $point 1] - 144}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst ir_load_$count -power $power
      incr count
    }
  }
}

# ============================================================================
# Strip logic
# ============================================================================
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}
set cell_power [expr {$top_logic_power / [llength $cells]}]
foreach inst $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ============================================================================
# Bumps
# ============================================================================
# Each rail's bumps stand on a square lattice over its own M9 straps, and
# the VSS lattice sits half a pitch from the VDD lattice in both directions
# (the straps of the two nets alternate at half a pitch already). A source
# point goes on the strap under each bump.
# The rows of both lattices, half a pitch apart, are centred on the die so
# that the north and south edges are equally far from a bump.
# The sign-off configuration takes the same bumps as pads: points along the
# strap over the pad's length, written to bumps.toml for the sign-off
# configuration of the top.
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set half [expr {$bump_pitch / 2}]
set first_row [expr {fmod($die_height, $half) / 2}]
set pad_points {}
for {set i 0} {$i < $bump_pad_points} {incr i} {
  lappend pad_points [expr {$bump_pad * ($i / double($bump_pad_points - 1) - 0.5)}]
}
set signoff_sources [open $report_dir/bumps.toml.new w]
puts $signoff_sources "# Generated by flow/top/ir.tcl (make signoff/hje_top_bumps.toml): the bumps"
puts $signoff_sources "# of each rail as points on the M9 strap under each bump, $bump_pad_points a bump"
puts $signoff_sources "# over its pad of $bump_pad um. Do not edit."
puts $signoff_sources "\[power\]"
foreach net_name {VDD VSS} first [list $first_row [expr {$first_row + $half}]] volts [list $supply_voltage 0.0] {
  set sources [open $report_dir/bumps_$net_name.src w]
  set pads {}
  set points 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDX] < $m9_width * $dbu} {
        continue
      }
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
          puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $m9_width $volts]
          foreach dy $pad_points {
            set py [expr {$y + $dy}]
            # A pad over the end of its strap keeps the points on the strap
            if {$py * $dbu >= [$box yMin] && $py * $dbu <= [$box yMax]} {
              lappend pads [format {["M9", %.3f, %.3f]} $x $py]
            }
          }
          incr points
        }
      }
    }
  }
  close $sources
  if {!$points} {
    error "ir: no bump lies on an M9 strap of $net_name"
  }
  puts $signoff_sources "sources.$net_name = \[\n  [join $pads ",\n  "],\n\]"
  puts "ir: $points bumps on $net_name"
}
close $signoff_sources
file rename -force $report_dir/bumps.toml.new $report_dir/bumps.toml

# ============================================================================
# Drop
# ============================================================================
set summary [open $report_dir/ir_floorplan.rpt.new w]
puts $summary [format "%-4s %10s %10s %8s %10s" net worst_mV limit_mV percent power_mW]
set failed 0
set figures {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $report_dir/bumps_$net.src -voltage_file $report_dir/ir_$net.csv
  set worst 0.0
  set csv [open $report_dir/ir_$net.csv]
  foreach line [split [read $csv] "\n"] {
    set fields [split $line ,]
    if {[llength $fields] < 6 || ![string is double -strict [lindex $fields end]]} {
      continue
    }
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply_voltage - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $csv
  set percent [expr {100.0 * $worst / $supply_voltage}]
  set total [expr {8 * ($slice_sram_power + $slice_logic_power) + $top_logic_power}]
  puts $summary [format "%-4s %10.2f %10.2f %8.2f %10.0f" $net [expr {1000 * $worst}] \
    [expr {10 * $drop_limit_pct * $supply_voltage}] $percent [expr {1000 * $total}]]
  if {$percent > $drop_limit_pct} {
    set failed 1
  }
  lappend figures [format "%s %.2f mV (%.2f%%)" $net [expr {1000 * $worst}] $percent]
}
close $summary
file rename -force $report_dir/ir_floorplan.rpt.new $report_dir/ir_floorplan.rpt
set summary [open $report_dir/ir_floorplan.rpt]
puts [read $summary]
close $summary
puts "hje_top ir_floorplan: [join $figures {, }] against $drop_limit_pct%"
if {$failed} {
  puts "ir: the drop is over the top's share of $drop_limit_pct%"
}

# ============================================================================
# views.tcl
# Top abstract and timing view of one corner
# ============================================================================

# The view of each corner is written in a session with that corner alone, as
# with several loaded every view gets the slow clock-to-output.
source flow/common/session.tcl
source flow/top/settings.tcl

load_libs hje_top
read_db $build_root/hje_top/final.odb
read_spef $build_root/hje_top/final.spef
set ::clock_tree_built 1

# ============================================================================
# Constraints without driving cells
# ============================================================================
# A driving cell on the clock ports would be counted into every arc of the
# view, and the top's SDC sets its drivers unconditionally. The view reads a
# copy without the set_driving_cell lines instead. Any other use of the
# command stops the run, so that no driver reaches the view unseen.
set sdc_lines {}
set dropped 0
set handle [open flow/constraints/hje_top.sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index $line end] eq "\\"} {
      error "views: a set_driving_cell line of hje_top.sdc goes on to the next line"
    }
    incr dropped
    continue
  }
  lappend sdc_lines $line
}
close $handle
if {[string first set_driving_cell [join $sdc_lines "\n"]] >= 0} {
  error "views: hje_top.sdc still names set_driving_cell once its lines are dropped"
}

set view_sdc $build_root/hje_top/views_[string tolower $corner].sdc
set handle [open $view_sdc w]
puts $handle [join $sdc_lines "\n"]
close $handle
read_sdc $view_sdc
source $kit_dir/setRC.tcl
set_propagated_clock [all_clocks]
puts "hje_top views: $dropped set_driving_cell lines left out of the constraints"

# ============================================================================
# Timing view
# ============================================================================
set view hje_top_[string tolower $corner]
write_timing_model -library_name $view -cell_name hje_top $build_root/hje_top/$view.lib
puts "hje_top views: timing view of $corner written"

# ============================================================================
# Abstract
# ============================================================================
# Every layer that the top uses is blocked whole. The pin layers would then
# cover the pins, and the integration could reach none of them without
# breaking spacing to the block, so each pin layer's obstruction leaves a
# slot from the die edge in to each pin, clear of the pin by the spacing to
# wide metal (0.072 um on M4 and M5). Slots of neighbouring pins merge into
# one band, in which the top's supply shapes on that layer stay blocked.

# A rectangle in LEF, with the along and across coordinates of an edge
proc edge_rect {indent edge along0 across0 along1 across1} {
  if {$edge eq "south"} {
    return [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $along0 $across0 $along1 $across1]
  }
  return [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $across0 $along0 $across1 $along1]
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

if {$corner eq "SS"} {
  set pin_side_clearance 0.08
  set pin_end_clearance 0.08
  set pin_edges [dict create $south_layer south $west_layer west]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # The grid gives each supply only short pins where its straps meet the die
  # edge. The bumps land on the M9 straps inside the die, so every M9 strap
  # becomes a pin shape of its net in the abstract. The session is not saved.
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr straps
      }
    }
    if {!$straps} {
      error "views: $net_name has no M9 strap"
    }
    puts "hje_top views: $straps M9 straps of $net_name made pins of the abstract"
  }

  set abstract $build_root/hje_top/hje_top.lef
  write_abstract_lef -bloat_occupied_layers $abstract.occupied

  # Slots along each edge, as spans along the edge, and the band's depth
  set slots [dict create]
  set depth [dict create]
  dict for {layer edge} $pin_edges {
    dict set slots $layer {}
    dict set depth $layer 0
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $pin_edges $layer]} {
          error "views: pin [$bterm getName] lies on $layer, which has no pin edge"
        }
        if {[dict get $pin_edges $layer] eq "south"} {
          if {[$box yMin] != [$die yMin]} {
            error "views: pin [$bterm getName] on $layer is not on the south edge"
          }
          set span [list [$box xMin] [$box xMax]]
          set inner [expr {[$box yMax] - [$die yMin]}]
        } else {
          if {[$box xMin] != [$die xMin]} {
            error "views: pin [$bterm getName] on $layer is not on the west edge"
          }
          set span [list [$box yMin] [$box yMax]]
          set inner [expr {[$box xMax] - [$die xMin]}]
        }
        lassign $span low high
        dict lappend slots $layer [list [expr {$low / double($dbu) - $pin_side_clearance}] \
          [expr {$high / double($dbu) + $pin_side_clearance}]]
        dict set depth $layer [expr {max([dict get $depth $layer], $inner / double($dbu) + $pin_end_clearance)}]
      }
    }
  }

  # Supply shapes on a pin layer that reach into its band, wires and via pads
  set kept [dict create]
  dict for {layer edge} $pin_edges {
    dict set kept $layer {}
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layers {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } else {
          lappend layers [[$box getTechLayer] getName]
        }
        foreach layer $layers {
          if {![dict exists $pin_edges $layer]} {
            continue
          }
          if {[dict get $pin_edges $layer] eq "south"} {
            set reach [expr {[$box yMin] - [$die yMin]}]
          } else {
            set reach [expr {[$box xMin] - [$die xMin]}]
          }
          if {$reach < [dict get $depth $layer] * $dbu} {
            dict lappend kept $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
              expr {double($value) / $dbu}
            }]
          }
        }
      }
    }
  }

  set die_x0 [expr {double([$die xMin]) / $dbu}]
  set die_y0 [expr {double([$die yMin]) / $dbu}]
  set merged [open $abstract w]
  set in_obs 0
  set layer ""
  set carved [dict create]
  foreach line [split [read_file $abstract.occupied] "\n"] {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      puts $merged $line
      continue
    }
    if {!$in_obs || ![dict exists $pin_edges $layer]
        || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
      puts $merged $line
      continue
    }

    # Along and across the edge, the band reaching in from the edge
    set edge [dict get $pin_edges $layer]
    if {$edge eq "south"} {
      lassign [list $x0 $y0 $x1 $y1 $die_y0] along0 across0 along1 across1 origin
    } else {
      lassign [list $y0 $x0 $y1 $x1 $die_x0] along0 across0 along1 across1 origin
    }
    set band [expr {$origin + [dict get $depth $layer]}]
    if {$across1 > $band} {
      puts $merged [edge_rect $indent $edge $along0 [expr {max($across0, $band)}] $along1 $across1]
    }
    if {$across0 < $band} {
      set top [expr {min($across1, $band)}]
      set start $along0
      foreach slot [lsort -real -index 0 [dict get $slots $layer]] {
        lassign $slot slot0 slot1
        if {$slot0 > $start && $slot0 < $along1} {
          puts $merged [edge_rect $indent $edge $start $across0 $slot0 $top]
        }
        set start [expr {max($start, $slot1)}]
      }
      if {$start < $along1} {
        puts $merged [edge_rect $indent $edge $start $across0 $along1 $top]
      }
      foreach shape [dict get $kept $layer] {
        lassign $shape sx0 sy0 sx1 sy1
        if {$edge eq "south"} {
          lassign [list $sx0 $sy0 $sx1 $sy1] s_along0 s_across0 s_along1 s_across1
        } else {
          lassign [list $sy0 $sx0 $sy1 $sx1] s_along0 s_across0 s_along1 s_across1
        }
        set s_along0 [expr {max($s_along0, $along0)}]
        set s_along1 [expr {min($s_along1, $along1)}]
        set s_across0 [expr {max($s_across0, $across0)}]
        set s_across1 [expr {min($s_across1, $top)}]
        if {$s_along0 < $s_along1 && $s_across0 < $s_across1} {
          puts $merged [edge_rect $indent $edge $s_along0 $s_across0 $s_along1 $s_across1]
        }
      }
    }
    dict incr carved $layer
  }
  close $merged
  file delete $abstract.occupied

  dict for {layer edge} $pin_edges {
    if {![dict exists $carved $layer]} {
      error "views: the abstract has no $layer obstruction to open for the $edge pins"
    }
    puts [format "hje_top views: %d pin slots in the %s obstruction along the %s edge, band %.3f um, %d supply shapes kept" \
      [llength [dict get $slots $layer]] $layer $edge [dict get $depth $layer] [llength [dict get $kept $layer]]]
  }
}

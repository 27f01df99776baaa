# ============================================================================
# views.tcl
# Slice abstract and timing view of one corner
# ============================================================================

# The view of each corner is written in a session with that corner alone, as
# with several loaded every view gets the slow clock-to-output. The SDC is
# read without its driving cells, which would otherwise be counted into every
# arc of the view.
set views_without_drivers 1
source flow/common/session.tcl
source flow/slice/settings.tcl

open_stage hje_slice final
read_spef $build_root/hje_slice/final.spef
set ::clock_tree_built 1
load_constraints hje_slice
set_propagated_clock [all_clocks]

# File contents as text
proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set view hje_slice_[string tolower $corner]
write_timing_model -library_name $view -cell_name hje_slice $build_root/hje_slice/$view.lib

# Layers that the slice uses are blocked whole, so the top routes over it on
# M7 alone. Blocked whole, the pin layer would cover the pins too, and the
# top could reach none of them without breaking spacing to the block. Its
# obstruction therefore leaves a slot from the south edge up to each pin,
# clear of the pin by the spacing to wide metal, since the router reads the
# obstruction as one wide shape. Slots of neighbouring pins merge into one
# band, in which the slice's own supply straps stay blocked.
if {$corner eq "SS"} {
  set abstract $build_root/hje_slice/hje_slice.lef
  write_abstract_lef -bloat_occupied_layers $abstract.occupied
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set slots {}
  set band_top 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pin_layer} {
          continue
        }
        lappend slots [list [expr {[$box xMin] - $pin_side_clearance * $dbu}] [expr {[$box xMax] + $pin_side_clearance * $dbu}]]
        set band_top [expr {max($band_top, [$box yMax] + $pin_end_clearance * $dbu)}]
      }
    }
  }
  set slots [lsort -real -index 0 $slots]

  # The slice's supply straps on the pin layer stay blocked in the band
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $pin_layer && [$box yMin] < $band_top} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] $band_top]
        }
      }
    }
  }

  set merged [open $abstract w]
  set in_obs 0
  set layer ""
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
    if {$in_obs && $layer eq $pin_layer && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
      set top [expr {double($band_top) / $dbu}]
      puts $merged [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 $top $x1 $y1]
      set west $x0
      foreach slot $slots {
        lassign $slot slot_x0 slot_x1
        set slot_x0 [expr {double($slot_x0) / $dbu}]
        if {$slot_x0 > $west} {
          puts $merged [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $west $y0 $slot_x0 $top]
        }
        set west [expr {max($west, double($slot_x1) / $dbu)}]
      }
      if {$west < $x1} {
        puts $merged [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $west $y0 $x1 $top]
      }
      foreach strap $straps {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        puts $merged [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {double($strap_x0) / $dbu}] \
          [expr {max($y0, double($strap_y0) / $dbu)}] [expr {double($strap_x1) / $dbu}] $top]
      }
      continue
    }
    puts $merged $line
  }
  close $merged
  file delete $abstract.occupied
  puts "views: [llength $slots] pin slots in the $pin_layer obstruction"
}

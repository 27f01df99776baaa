# ============================================================================
# mouths.tcl
# Wider padding for cells at the ends of the channels
# ============================================================================

# Nets through a closed channel are buffered at its two ends. In the routed
# top the 10 um next to each end held cells at up to 76% of the area, most of
# them repair buffers, and most of the router's violations. Before each
# legalization, the cells at the ends of every channel between two slices get
# wider padding, which spreads them out of the mouth. Partial placement
# blockages there were refused by the placement check, since taps stand
# under them.
proc channel_mouths {} {
  global mouth_margin mouth_depth slice_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend boxes [$inst getBBox]
    }
  }
  set mouths {}
  foreach west $boxes {
    foreach east $boxes {
      if {[$east yMin] != [$west yMin] || [$east xMin] <= [$west xMax]} {
        continue
      }
      if {[$east xMin] - [$west xMax] > round(20.0 * $dbu)} {
        continue
      }
      set x0 [expr {[$west xMax] - round($mouth_margin * $dbu)}]
      set x1 [expr {[$east xMin] + round($mouth_margin * $dbu)}]
      set depth [expr {round($mouth_depth * $dbu)}]
      lappend mouths [list $x0 [expr {[$west yMin] - $depth}] $x1 [$west yMin]]
      lappend mouths [list $x0 [$west yMax] $x1 [expr {[$west yMax] + $depth}]]
    }
  }
  return $mouths
}

proc pad_mouths {} {
  global mouth_padding
  set mouths [channel_mouths]
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $mouths {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend padded [$inst getName]
        break
      }
    }
  }
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left $mouth_padding -right $mouth_padding
  }
  puts "mouths: [llength $padded] cells in [llength $mouths] channel mouths padded by $mouth_padding sites"
}

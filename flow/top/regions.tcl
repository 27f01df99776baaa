# ============================================================================
# regions.tcl
# Placement regions of the strip, row channel and north margin
# ============================================================================

# A north slice's outputs arrive late in the cycle, so its station must
# stand at the slice's pins in the channel between the rows. Left free, the
# placer pulled these stations into the strip after their strip-side nets,
# and the slice paths then crossed the channel mouths and missed by up to
# 170 ps. Kept there alone, they pulled parts of the AXI arbiters into the
# row channel, 200 um from their other half. Every row of the die therefore
# lies in one region: the strip, the row channel in one part a column, and
# the north margin. The north stations are members of their column's part,
# the rest of the synthesized logic of the strip.

proc slice_rows {} {
  global slice_master
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend boxes [list [$inst getName] [$inst getBBox]]
    }
  }
  set south_bottom [tcl::mathfunc::min {*}[lmap entry $boxes {[lindex $entry 1] yMin}]]
  set south_top 0
  set north_bottom [[$block getDieArea] yMax]
  set north_top 0
  foreach entry $boxes {
    set box [lindex $entry 1]
    if {[$box yMin] == $south_bottom} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
      set north_top [expr {max($north_top, [$box yMax])}]
    }
  }
  return [list $south_bottom $south_top $north_bottom $north_top]
}

proc new_region {name x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

proc make_regions {} {
  global slice_columns
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [slice_rows] south_bottom south_top north_bottom north_top

  # Row channel, split between columns at the middle of each gap
  set edges [list [$die xMin]]
  for {set column 1} {$column < $slice_columns} {incr column} {
    set west [[$block findInst "u_slice[expr {$column - 1}]"] getBBox]
    set east [[$block findInst "u_slice$column"] getBBox]
    lappend edges [expr {([$west xMax] + [$east xMin]) / 2}]
  }
  lappend edges [$die xMax]
  for {set column 0} {$column < $slice_columns} {incr column} {
    set group [new_region row_channel_$column [lindex $edges $column] $south_top \
      [lindex $edges [expr {$column + 1}]] $north_bottom]
    set members 0
    foreach inst [$block getInsts] {
      if {[regexp "^u_column$column\\.g_station\\\\?\\\[1\\\\?\\\]\\.u_station\\." [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "make_regions: no cells of the north station of column $column"
    }
    puts "regions: north station $column, $members cells in the row channel"
  }

  new_region north_margin [$die xMin] $north_top [$die xMax] [$die yMax]
  new_region strip [$die xMin] [$die yMin] [$die xMax] $south_bottom
  puts "regions: [join_regions] cells kept in the strip"
}

# Cells with no group (the synthesized logic at first, then the buffers of
# each repair and of the clock tree) join the region they stand in, or the
# nearest, since legalization finds no site for a cell outside every region.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$block findGroup [$region getName]]]
    }
  }
  set joined 0
  if {![llength $boxes]} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach entry $boxes {
      lassign $entry x0 y0 x1 y1 group
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      if {$best eq "" || $dx + $dy < $best_distance} {
        set best $group
        set best_distance [expr {$dx + $dy}]
      }
    }
    $best addInst $inst
    incr joined
  }
  return $joined
}

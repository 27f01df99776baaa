# ============================================================================
# floorplan.tcl
# Top outline, slices, pins, taps, power grid, scan flops
# ============================================================================

source flow/common/session.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl

open_netlist hje_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
if {[llength $slices] != 2 * $slice_columns} {
  error "floorplan: expected [expr {2 * $slice_columns}] instances of $slice_master, found [llength $slices]"
}
set slice_width [expr {double([[[lindex $slices 0] getMaster] getWidth]) / $dbu}]
set slice_height [expr {double([[[lindex $slices 0] getMaster] getHeight]) / $dbu}]

# Slices sit on the site grid and M5 tracks in x and on rows and M4 tracks
# in y, so their pins line up with the top's. The pitches round down, so no
# channel grows past its width.
set column_pitch [snap [expr {$slice_width + $slice_channel}] $grid_x]
set row_pitch [snap [expr {$slice_height + $slice_channel}] $grid_y]
set width [snap_up [expr {2 * $side_margin + ($slice_columns - 1) * $column_pitch + $slice_width}] $grid_x]

# The strip takes what the 1.30:1 outline leaves below the slices, and the
# north margin takes up the rounding of the strip to its grid.
set height [expr {round($width / $die_ratio / 0.27) * 0.27}]
set strip [snap [expr {$height - $row_pitch - $slice_height - $north_margin}] $grid_y]
if {$strip < $strip_min} {
  set strip [snap_up $strip_min $grid_y]
  set height [expr {ceil(($strip + $row_pitch + $slice_height + $north_margin) / 0.27) * 0.27}]
  set width [expr {round($die_ratio * $height / $grid_x) * $grid_x}]
  set side_margin [expr {($width - ($slice_columns - 1) * $column_pitch - $slice_width) / 2}]
}
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), strip %.2f um, slices %.3f x %.3f um" \
  $width $height [expr {$width / $height}] $strip $slice_width $slice_height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# ============================================================================
# Slices
# ============================================================================
# u_slice0 to u_slice3 form the south row from west to east, u_slice4 to
# u_slice7 the north row. All are R0 with their pins to the south.
set x0 [snap_up $side_margin $grid_x]
set index 0
foreach inst [by_name $slices] {
  set row [expr {$index / $slice_columns}]
  set column [expr {$index % $slice_columns}]
  set x [expr {$x0 + $column * $column_pitch}]
  set y [expr {$strip + $row * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Where the top's M6 met the slice's own M6 at a slice's pin edge, the two
# merged into a bent shape (M6.AUX.3, 24 markers at y = 95.697 um in
# top_final_8). A band of M6 under each slice's south edge is kept free of the
# top's wires. The slices' pins are on M5, which the band leaves open.
set pin_edge_band 0.2
set edge_band [expr {round($pin_edge_band * $dbu)}]
set edge_layer [[ord::get_db_tech] findLayer M6]
foreach inst $slices {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $edge_layer [$box xMin] [expr {[$box yMin] - $edge_band}] [$box xMax] [$box yMin]
}

# ============================================================================
# Pins
# ============================================================================
# South edge in the order of flow/top/south_pins.txt
set south {}
set listed [open flow/top/south_pins.txt]
foreach line [split [read $listed] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend south $line
  }
}
close $listed

set tracks [free_tracks $south_layer $side_margin [expr {$width - $side_margin}] \
  $m5_offset $m5_pitch [expr {2 * $m5_width + $m5_spacing}] $pin_clearance]
place_south_pins [list $south] $south_layer $tracks 0

# West edge, within the strip, from the south upward. rst_n comes first, at
# the south end nearest the AXI pins, since its gates next to the AXI and
# port outputs must meet one period from the pin.
set west [ports_by_prefix $west_pins]
set west [concat rst_n [lsearch -all -inline -not -exact $west rst_n]]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $west_layer]]
set west_tracks {}
foreach y [$grid getGridY] {
  set um [expr {double($y) / $dbu}]
  if {$um > 2.0 && $um < $strip - 2.0} {
    lappend west_tracks $um
  }
}
set step [expr {[llength $west_tracks] / double([llength $west])}]
if {$step < 2.0} {
  error "floorplan: [llength $west] west pins need more than the strip's [llength $west_tracks] tracks"
}
suppress_message PPL 70
set slot 0
foreach pin $west {
  place_pin -pin_name $pin -layer $west_layer -location [list 0 [lindex $west_tracks [expr {int($slot * $step)}]]] -force_to_die_boundary
  incr slot
}
unsuppress_message PPL 70

set placed [expr {[llength $south] + [llength $west]}]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "floorplan: $placed of $ports pins are placed"
}

# ============================================================================
# Taps
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Channels between columns
# ============================================================================
# The slices leave only M7 free, and M7 runs north to south, so a cell in a
# channel between two slices of a row, or between a slice and the die's
# edge, reaches the strip and the row channel through the channel's ends
# alone. Left open, these channels filled with stations and repair buffers of
# the north row, and global routing overflowed at their ends. Their rows, with
# the taps and end caps on them, are removed, and the north row's buffers
# stand in the strip and the channel between the rows.
set channels {}
set rows [dict create]
foreach inst $slices {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
dict for {row_y boxes} $rows {
  set boxes [lsort -integer -index 0 $boxes]
  set top_y [lindex $boxes 0 2]
  set west [$core xMin]
  foreach box $boxes {
    lappend channels [list $west $row_y [lindex $box 0] $top_y]
    set west [lindex $box 1]
  }
  lappend channels [list $west $row_y [$core xMax] $top_y]
}

proc inside_channel {box channels} {
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

set removed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [inside_channel [$inst getBBox] $channels]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
set removed_rows 0
foreach row [$block getRows] {
  if {[inside_channel [$row getBBox] $channels]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "floorplan: [llength $channels] channels between columns closed, $removed_rows rows and $removed_cells taps removed"

# ============================================================================
# Power grid
# ============================================================================
source flow/top/power.tcl

# ============================================================================
# Scan flops
# ============================================================================
scan_swap scan_en

# The scan flops are new instances, so they join the supply nets here
global_connect

save_stage hje_top floorplan
report_stage hje_top floorplan

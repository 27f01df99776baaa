# ============================================================================
# floorplan.tcl
# Slice outline, SRAMs, pins, taps, power grid, scan flops
# ============================================================================

source flow/common/session.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/slice/settings.tcl

open_netlist hje_slice
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
set cell_area 0.0
set macro_area 0.0
set slot_rams {}
set page_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] \
      $slot_master { lappend slot_rams $inst } \
      $page_master { lappend page_rams $inst }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $slot_rams] == 0 || [llength $slot_rams] % 2 || [llength $page_rams] != 2} {
  error "floorplan: expected pairs of $slot_master and two $page_master, found [llength $slot_rams] and [llength $page_rams]"
}

# The outline was sized at RTL freeze from 62% utilization, with the top die
# W = 4 w + 3 c + 2 m and H = 2 h + c + s + 2 m at W = r H, and it stays
# fixed since (Design Specification, section 8.5). A later RTL change moves
# the utilization, which is reported here.
lassign $frozen_outline width height
set utilization_now [expr {($cell_area + $macro_area) / ($width * $height)}]

set slot_width [expr {double([[[lindex $slot_rams 0] getMaster] getWidth]) / $dbu}]
set slot_height [expr {double([[[lindex $slot_rams 0] getMaster] getHeight]) / $dbu}]
set pairs [expr {[llength $slot_rams] / 2}]
set width_min [expr {2 * $pairs * $slot_width + $pairs * $inner_channel_min}]
if {$width < $width_min} {
  error "floorplan: the outline's width [format %.3f $width] um is below the SRAM pairs' [format %.3f $width_min] um"
}

set site_width 0.054
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, outline %.3f x %.3f um, utilization %.1f%% (sized for %.0f%%)" \
  $cell_area $macro_area $width $height [expr {100.0 * $utilization_now}] [expr {100.0 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# ============================================================================
# SRAMs
# ============================================================================
# Slot s goes to column s from the west. Each pair is R0 (pins west) beside
# MY (pins east), so every pin edge faces a channel. The two of a pair stand
# a small gap apart, since their M4 obstructions would otherwise come closer
# than the M4 spacing once the second is snapped to the site grid.
set inner_channel [expr {($width - 2 * $pairs * $slot_width) / $pairs - $pairs * $site_width}]
set outer_channel [expr {$inner_channel / 2.0}]
# Macro corners sit on the site grid in x and on rows and M4 tracks in y, so
# that their M4 pins line up with the tracks.
set slot_y [snap [expr {$height - $slot_height}] $grid_y]

set x $outer_channel
set column 0
foreach inst [by_name $slot_rams] {
  set x [snap_up $x $site_width]
  set orient [expr {$column % 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $slot_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $slot_width + ($column % 2 ? $inner_channel : $pair_gap)}]
  incr column
}
if {$x - $inner_channel > $width} {
  error "floorplan: slot SRAMs end at [format %.3f [expr {$x - $inner_channel}]] um, past the outline"
}

# Page SRAMs side by side above the south band, pins facing each other across
# a channel that holds the spill logic. The lower name goes west.
set page_x 0.0
set page_orient MY
foreach inst [by_name $page_rams] {
  place_macro -macro_name [$inst getName] -location [list [snap_up $page_x $site_width] [snap $south_band $grid_y]] -orientation $page_orient -exact
  $inst setPlacementStatus FIRM
  set page_x [expr {$page_x + double([[$inst getMaster] getWidth]) / $dbu + $page_channel}]
  set page_orient R0
}
set page_top [expr {$south_band + double([[[lindex $page_rams 0] getMaster] getHeight]) / $dbu}]
if {$page_top > $slot_y - 2 * $macro_halo} {
  error "floorplan: page SRAMs reach [format %.1f $page_top] um, into the slot SRAMs at [format %.1f $slot_y] um"
}

# The top's drop analysis places the SRAMs' power by this list
file mkdir $build_root/hje_slice/reports
set listing [open $build_root/hje_slice/reports/macros.txt w]
foreach inst [by_name [concat $slot_rams $page_rams]] {
  set box [$inst getBBox]
  puts $listing [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $listing

# ============================================================================
# Pins
# ============================================================================
set groups {}
foreach prefixes $pin_groups {
  lappend groups [ports_by_prefix $prefixes]
}
set tracks [free_tracks $pin_layer 1.0 [expr {$width - 1.0}] \
  $m5_offset $m5_pitch [expr {2 * $m5_width + $m5_spacing}] $pin_clearance]
set placed [place_south_pins $groups $pin_layer $tracks $pin_gap_tracks]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "floorplan: $placed of $ports pins fall into the pin groups"
}

# ============================================================================
# Taps
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Power grid
# ============================================================================
source flow/slice/power.tcl

# ============================================================================
# Scan flops
# ============================================================================
scan_swap scan_en

# The scan flops are new instances, so they join the supply nets here
global_connect

save_stage hje_slice floorplan
report_stage hje_slice floorplan

# ============================================================================
# place.tcl
# Top placement with scan chains through the slices
# ============================================================================

source flow/common/session.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/mouths.tcl
source flow/top/south_branches.tcl
source flow/top/strip_cones.tcl
source flow/top/pin_stages.tcl
source tools/layout_options.tcl

open_stage hje_top floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# In top_final_8 the repairs took the port buffers off apb_pwdata[8] and
# rst_n, so every port's buffer is now kept, at its pin.
keep_port_buffers

# ============================================================================
# Regions
# ============================================================================
# Cells whose names match a pattern are kept inside a box (um)
proc keep_in_box {name pattern box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f um" $name $members {*}$box]
}

# u_control gathers the overflow reports and events of all eight slices from
# the stations under every column. Left free, its registers spread from the
# west end of the strip to the east, and its own paths crossed the strip
# twice (u_control.reload_ovf to ovf_parts, two wires of about 150 ps each).
# It is kept together in the middle of the strip's upper half.
keep_in_box u_control u_control.* {300.0 55.0 340.0 85.0}

# Each column's stations and chain registers stand in a band of the strip
# directly below the column, where both slices' pins are within reach. Left
# free, a column's stations spread over up to 500 um of the strip.
set station_band 30.0
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
set index 0
foreach slice [lrange [by_name $slices] 0 [expr {$slice_columns - 1}]] {
  set box [$slice getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  keep_in_box u_column$index u_column$index.* [list $x0 [expr {$y1 - $station_band}] $x1 $y1]
  incr index
}

# ============================================================================
# First placement
# ============================================================================
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# ============================================================================
# Scan chains
# ============================================================================
# Chain 15 holds the flops of apb_pclk. Chains 0 to 14 hold the flops of clk
# and the 64 chains of the slices, which share them four or five each. The
# top's own flops then even the chains out.
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  switch [clock_root $inst] {
    clk      { lappend core_flops $inst }
    apb_pclk { lappend apb_flops $inst }
    default  { error "place: [$inst getName] is clocked by neither clk nor apb_pclk" }
  }
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
# Slices are visited east along the south row and back west along the
# north row, so a chain that leaves one slice enters its neighbour.
set named [by_name $slices]
set visits [concat [lrange $named 0 [expr {$slice_columns - 1}]] [lreverse [lrange $named $slice_columns end]]]
set segments {}
foreach slice $visits {
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    lappend segments [list $slice "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
}

set slice_chain_length [slice_chain_length]
set core_chains 15
set total [expr {[llength $segments] * $slice_chain_length + [llength $core_flops]}]
set target [expr {double($total) / $core_chains}]

# Segments go to chains in order, so each chain stays within one or two
# slices. The top's flops are shared out west to east in the order of the
# chains' first slice column, each chain topped up to the target length.
set plan {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $segments] / $core_chains}]
  set last [expr {($chain + 1) * [llength $segments] / $core_chains - 1}]
  set own [lrange $segments $first $last]
  set column [expr {[lsearch $named [lindex $own 0 0]] % $slice_columns}]
  lappend plan [list $chain $column $own]
}

set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[inst_location $inst]}]]
set band [expr {int($scan_band * $dbu)}]
set ordered [lsort -integer -index 1 [lsort -integer -index 0 $plan]]
set last_chain [lindex $ordered end 0]
set taken 0
foreach entry $ordered {
  lassign $entry chain column own
  if {$chain == $last_chain} {
    set wanted [expr {[llength $by_x] - $taken}]
  } else {
    set wanted [expr {max(0, int(round($target - [llength $own] * $slice_chain_length)))}]
  }
  set piece [lrange $by_x $taken [expr {$taken + $wanted - 1}]]
  incr taken [llength $piece]
  set elements [lmap inst [chain_path $piece $band] {list $inst SI QN}]
  lappend elements {*}$own
  stitch_chain "scan_in\[$chain\]" $elements "scan_out\[$chain\]"
  puts [format "scan chain %2d: %5d top flops, %d slice chains, %6d flops" $chain [llength $piece] [llength $own] \
    [expr {[llength $piece] + [llength $own] * $slice_chain_length}]]
}

set apb_order [lindex [chains_by_location $apb_flops 1 $band] 0]
stitch_chain "scan_in\[15\]" [lmap inst $apb_order {list $inst SI QN}] "scan_out\[15\]"
puts [format "scan chain 15: %5d top flops of apb_pclk" [llength $apb_order]]
puts "scan: removed [remove_dangling] ties and buffers left by the stitching"

# ============================================================================
# Timing-driven placement and repair
# ============================================================================
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# The regions end with the placement. Repair buffers join no region, and
# with the regions kept they stood outside the boxes, away from the cells
# that they drive.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

pull_south_branches place
pull_strip_cones place
pull_pin_stages place

# Every switching port gets a buffer of its own, which later repairs keep
buffer_ports -inputs -outputs
estimate_parasitics -placement

# scan_en is a constant in the functional mode, which would keep the repair
# from buffering it. It is freed for the repair and held again after.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

pull_south_branches place_repaired

pull_strip_cones place_repaired
pull_pin_stages place_repaired
pad_mouths
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
pull_south_branches place_timing
pull_strip_cones place_timing
pad_mouths
detailed_placement
check_placement

# Buffers of the repair join the supply nets
global_connect

estimate_parasitics -placement
save_stage hje_top place
report_stage hje_top place

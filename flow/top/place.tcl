# ============================================================================
# place.tcl
# Top placement with scan chains through the slices
# ============================================================================

source flow/common/session.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/mouths.tcl

open_stage hje_top floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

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

# Every switching port gets a buffer of its own, which later repairs keep
buffer_ports -inputs -outputs
estimate_parasitics -placement

# scan_en is a constant in the functional mode, which would keep the repair
# from buffering it. It is freed for the repair and held again after.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

pad_mouths
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
pad_mouths
detailed_placement
check_placement

# Buffers of the repair join the supply nets
global_connect

estimate_parasitics -placement
save_stage hje_top place
report_stage hje_top place

# ============================================================================
# place.tcl
# Slice placement with scan chains stitched by location
# ============================================================================

source flow/common/session.tcl
source flow/common/scan.tcl
source flow/slice/settings.tcl

open_stage hje_slice floorplan
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# ============================================================================
# First placement
# ============================================================================
global_placement -density $place_density

# ============================================================================
# Scan chains
# ============================================================================
# One clock domain, so the flops are cut into chains by position alone
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
file mkdir $build_root/hje_slice/reports
set report [open $build_root/hje_slice/reports/scan_chains.txt w]
set chain 0
foreach order [chains_by_location $flops $scan_chains [expr {int($scan_band * [$block getDbUnitsPerMicron])}]] {
  set elements [lmap inst $order {list $inst SI QN}]
  stitch_chain "scan_in\[$chain\]" $elements "scan_out\[$chain\]"
  puts $report "scan chain $chain: [llength $elements] flops"
  incr chain
}
close $report
puts "scan: removed [remove_dangling] ties and buffers left by the stitching"

# ============================================================================
# Timing-driven placement and repair
# ============================================================================
global_placement -timing_driven -density $place_density

# Every switching port gets a buffer of its own, which later repairs keep
buffer_ports -inputs -outputs
estimate_parasitics -placement

# scan_en is a constant in the functional mode, which would keep the repair
# from buffering it. It is freed for the repair and held again after.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Buffers of the repair join the supply nets
global_connect

estimate_parasitics -placement
save_stage hje_slice place
report_stage hje_slice place

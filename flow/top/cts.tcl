# ============================================================================
# cts.tcl
# Top clock trees and repair at SS and FF
# ============================================================================

source flow/common/session.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/mouths.tcl

set corners $timing_corners
open_stage hje_top place
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_wire_rc -clock -layer $clock_layer

# ============================================================================
# Clock trees
# ============================================================================
# The slices are sinks whose own tree delay comes from their timing views,
# so the tree reaches their pins that much ahead of the top's flops.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew

# ============================================================================
# Scan chains in clock order
# ============================================================================
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set removed [restitch_by_clock [llength [get_ports scan_in*]] [expr {int($scan_band * $dbu)}]]
puts "scan: chains in clock order, $removed buffers of the old order removed"

# Port budgets follow the tree's mean arrival from here on. The constraints
# are read again once the new clock nets have parasitics, or the reference
# register nearest the mean would be chosen by their cell delays alone.
estimate_parasitics -placement
set ::clock_tree_built 1
load_constraints hje_top
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]

# ============================================================================
# Timing repair
# ============================================================================
# scan_en is freed for the design repair, which buffers it, and for the
# hold repair, so that the shift paths into SI are repaired too. Setup is
# repaired with scan_en held, since in the shift mode its paths have 10 ns.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

set_placement_padding -global -left $cell_padding -right $cell_padding
pad_mouths
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
save_stage hje_top cts
report_stage hje_top cts
report_clock_skew > $build_root/hje_top/reports/cts.skew.rpt
report_gate hje_top cts

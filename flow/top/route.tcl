# ============================================================================
# route.tcl
# Top global and detailed routing with repair between them
# ============================================================================

source flow/common/session.tcl
source flow/top/settings.tcl
source flow/top/mouths.tcl
source flow/top/south_branches.tcl
source flow/top/strip_cones.tcl

set corners $timing_corners
open_stage hje_top cts
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
set ::clock_tree_built 1
load_constraints hje_top
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set reports $build_root/hje_top/reports

# ============================================================================
# Global route
# ============================================================================
# A few gcells at the north edge of the south row stay over capacity on M7,
# which the detailed router can absorb, so the global route may end with
# overflow. The detailed route's violation count is the judge.
global_route -congestion_report_file $reports/groute.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage hje_top groute

# ASAP7 has no antenna rules, so this finds nothing unless the kit changes
if {[check_antennas -report_file $reports/groute.antenna.rpt] > 0} {
  repair_antennas -jumper_only
}

# ============================================================================
# Repair on global routes
# ============================================================================
global_route -start_incremental
pull_south_branches groute
pull_strip_cones groute
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin

# With scan_en free, the 4 ns shift budgets of the scan ports make every SE
# and SI path miss setup by microseconds at the functional period. A hold
# repair that ends with a miss then wins setup back against those paths and
# downsizes functional logic (groute_repaired fell from -71 to -244 ps).
# Sign-off holds scan_en constant in both modes, so no change of it is ever
# timed, and it times the scan inputs in the shift mode alone.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_placement_padding -global -left $cell_padding -right $cell_padding
pad_mouths
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/groute_repaired.congestion.rpt
estimate_parasitics -global_routing
report_stage hje_top groute_repaired

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $reports/route.drc.rpt -droute_end_iter $route_iterations -verbose 1
set drc_violations [detailed_route_num_drvs]

# Extraction drops the router's patches, so the database is saved first
save_stage hje_top route

# A route that ends with shorts is still extracted, for its report alone
set faults [expr {$drc_violations > 0 ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$faults
write_spef $build_root/hje_top/route.spef
read_spef $build_root/hje_top/route.spef
report_stage hje_top route
report_gate hje_top route 1 $drc_violations

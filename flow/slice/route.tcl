# ============================================================================
# route.tcl
# Slice global and detailed routing with repair between them
# ============================================================================

source flow/common/session.tcl
source flow/slice/settings.tcl

set corners $timing_corners
open_stage hje_slice cts
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
set ::clock_tree_built 1
load_constraints hje_slice
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set reports $build_root/hje_slice/reports

# ============================================================================
# Global route
# ============================================================================
global_route -congestion_report_file $reports/groute.congestion.rpt
estimate_parasitics -global_routing
report_stage hje_slice groute

# ASAP7 has no antenna rules, so this finds nothing unless the kit changes
if {[check_antennas -report_file $reports/groute.antenna.rpt] > 0} {
  repair_antennas -jumper_only
}

# ============================================================================
# Repair on global routes
# ============================================================================
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# The hold repair buffers port paths whose budgets are tight, and left the
# output wr_w_data[15] 0.4 ps short after detailed routing. A second setup
# pass wins that back by sizing and takes out no buffer, so the hold
# repair's buffers stay.
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/groute_repaired.congestion.rpt
estimate_parasitics -global_routing
report_stage hje_slice groute_repaired

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $reports/route.drc.rpt -droute_end_iter $route_iterations -verbose 1
set drc_violations [detailed_route_num_drvs]

# Extraction drops the router's patches, so the database is saved first
save_stage hje_slice route

# A route that ends with shorts is still extracted, for its report alone
set faults [expr {$drc_violations > 0 ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$faults
write_spef $build_root/hje_slice/route.spef
read_spef $build_root/hje_slice/route.spef
report_stage hje_slice route
report_gate hje_slice route 1 $drc_violations

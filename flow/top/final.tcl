# ============================================================================
# final.tcl
# Top fill, final database, netlist and parasitics
# ============================================================================

source flow/common/session.tcl
source flow/top/settings.tcl

set corners $timing_corners
open_stage hje_top view_ff
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
set ::clock_tree_built 1
load_constraints hje_top
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set reports $build_root/hje_top/reports

# ============================================================================
# Fill
# ============================================================================
filler_placement $filler_masters
global_connect
check_placement

# ============================================================================
# Final views
# ============================================================================
# The database is saved before extraction, which drops the router's patches
save_stage hje_top final
set drc_violations [drc_violations $reports/final.drc.rpt]

# A route that ends with shorts is still extracted, for its report alone
set faults [expr {$drc_violations > 0 ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$faults
write_spef $build_root/hje_top/final.spef
read_spef $build_root/hje_top/final.spef

report_stage hje_top final
report_clock_skew > $reports/final.skew.rpt
report_gate hje_top final 1 $drc_violations

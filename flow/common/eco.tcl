# ============================================================================
# eco.tcl
# Timing repair on a routed level's extracted parasitics
# ============================================================================
# LEVEL (hje_slice or hje_top) comes from the environment.

source flow/common/session.tcl
source tools/layout_options.tcl
set level $::env(LEVEL)
if {$level ni {hje_slice hje_top}} {
  error "eco.tcl: unknown level '$level'"
}
source flow/[string range $level 4 end]/settings.tcl

set corners $timing_corners
open_stage $level route
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
set ::clock_tree_built 1
load_constraints $level
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
if {$level eq "hje_top"} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}
set reports $build_root/$level/reports

# ============================================================================
# Repair rounds
# ============================================================================
# Each round repairs setup, hold and slew on extracted wires, routes the
# changes and extracts again. Rounds that lose slack are taken back, so the
# stage never leaves timing worse than the route.
foreach timing_corner $corners {
  read_spef -corner $timing_corner $build_root/$level/route.spef
}
report_stage $level eco_before
repair_on_routes $eco_rounds $eco_setup_margin $eco_hold_margin $kit_dir/rcx_patterns.rules
global_connect
set drc_violations [drc_violations $reports/eco.drc.rpt]

# Extraction drops the router's patches, so the database is saved first
save_stage $level eco

set faults [expr {$drc_violations > 0 ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$faults
write_spef $build_root/$level/eco.spef
read_spef $build_root/$level/eco.spef
report_stage $level eco
report_gate $level eco 1 $drc_violations

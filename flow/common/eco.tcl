# ============================================================================
# eco.tcl
# Timing repair on a routed level's extracted parasitics
# ============================================================================
# LEVEL (hje_slice or hje_top) comes from the environment.

source flow/common/session.tcl
set level $::env(LEVEL)
if {$level ni {hje_slice hje_top}} {
  error "eco.tcl: unknown level '$level'"
}
source flow/[string range $level 4 end]/settings.tcl

set corners $timing_corners
open_stage $level final
set reports $build_root/$level/reports

# ============================================================================
# Parasitics of the routed level, for each corner
# ============================================================================
# One set of extraction rules serves both corners, so each corner reads the
# same file, by name, as sign-off does.
foreach timing_corner $corners {
  read_spef -corner $timing_corner $build_root/$level/final.spef
}
set ::clock_tree_built 1
load_constraints $level
set_propagated_clock [all_clocks]
report_stage $level eco_before

# ============================================================================
# Repair and incremental route
# ============================================================================
# Fillers come out so that new cells find room, and go back after the route
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations -verbose 1
filler_placement $filler_masters
global_connect

save_stage $level eco
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_root/$level/eco.spef
read_spef $build_root/$level/eco.spef
report_stage $level eco
report_gate $level eco 1 [drc_violations $reports/eco.drc.rpt]

# ============================================================================
# abstract.tcl
# Slice abstract LEF and timing view of one corner
# ============================================================================

set views_without_drivers 1
source flow/common/session.tcl

open_stage hje_slice place
estimate_parasitics -placement

# Layers that the slice uses are blocked whole, so the top routes over it on
# M7 alone.
set view hje_slice_[string tolower $corner]
write_timing_model -library_name $view -cell_name hje_slice $build_root/hje_slice/$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_root/hje_slice/hje_slice.lef
}

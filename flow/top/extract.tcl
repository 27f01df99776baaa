# ============================================================================
# extract.tcl
# Sign-off extraction of a routed top from its DEF
# ============================================================================
# Runs in OpenROAD. EXTRACT_DEF and EXTRACT_SPEF come from the environment.

source flow/common/kit.tcl
source flow/top/settings.tcl

foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: $name is not set"
  }
}
set build_root build
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set build_root $::env(BUILD_DIR)
}

foreach lef [concat [kit_lefs] [list $build_root/hje_slice/hje_slice.lef]] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's technology gives the cuts no resistance. They take the per-cut
# values of the drop analysis, which sign-off's extraction also uses.
foreach {layer ohms} $sheet_resistance {
  if {[string match V* $layer]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# ============================================================================
# picture.tcl
# PNG picture of a saved stage, from its DEF
# ============================================================================
# LEVEL, STAGE and IMAGE come from the environment.

source flow/common/kit.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
set build_root build
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set build_root $::env(BUILD_DIR)
}

foreach lef [kit_lefs] {
  read_lef $lef
}
if {$level eq "hje_top"} {
  read_lef $build_root/hje_slice/hje_slice.lef
}
read_def $build_root/$level/$stage.def

# Supply nets would hide the cells, so they stay off the picture
# Cells vanish from the picture above 0.25 um a pixel, so a large die
# gets a wide picture rather than a coarse one.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {min(0.25, double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / 900)}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)

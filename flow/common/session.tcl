# ============================================================================
# session.tcl
# Opening, saving and reporting a stage of a level
# ============================================================================

source flow/common/kit.tcl

set build_root build
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set build_root $::env(BUILD_DIR)
}

set_thread_count 8

# Layout runs at the slow corner. A view of another corner (TT, FF) is made
# in a session of its own, so that no corner's values leak into another.
set corner SS
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}

# The top sees each slice through the slice's abstract and timing view
proc block_lefs {level} {
  global build_root
  if {$level eq "hje_top"} {
    return [list $build_root/hje_slice/hje_slice.lef]
  }
  return {}
}

proc block_libs {level} {
  global build_root corner
  if {$level eq "hje_top"} {
    return [list $build_root/hje_slice/hje_slice_[string tolower $corner].lib]
  }
  return {}
}

# Kit views, block views and the cells kept out of the design
proc load_libs {level} {
  global kit_dont_use corner
  foreach lib [concat [kit_libs $corner] [block_libs $level]] {
    read_liberty $lib
  }
  set_dont_use [concat $kit_dont_use {DFF*_ASAP7_75t_SL}]
  unset_dont_use {ICG*_ASAP7_75t_R}
}

proc load_constraints {level} {
  global kit_dir
  read_sdc flow/constraints/$level.sdc
  source $kit_dir/setRC.tcl
}

# A fresh design from the synthesized netlist
proc open_netlist {level} {
  global build_root
  foreach lef [concat [kit_lefs] [block_lefs $level]] {
    read_lef $lef
  }
  load_libs $level
  read_verilog $build_root/$level/synth.v
  link_design $level
  load_constraints $level
}

# The database that an earlier stage saved
proc open_stage {level stage} {
  global build_root
  load_libs $level
  read_db $build_root/$level/$stage.odb
  load_constraints $level
}

proc save_stage {level stage} {
  global build_root
  write_db $build_root/$level/$stage.odb
  write_def $build_root/$level/$stage.def
  write_verilog $build_root/$level/$stage.v
}

# Grids for outlines and macros: 0.432 um in x is the least common multiple
# of the site (0.054 um) and the M5 pitch (0.048 um), 2.16 um in y that of
# the row (0.27 um) and the M4 pitch (0.048 um).
set grid_x 0.432
set grid_y 2.16

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Instances in the dictionary order of their names (slot 2 before slot 10)
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
}

# Setup timing of a stage at SS, with the worst paths and their depth
proc report_stage {level stage} {
  global build_root
  set dir $build_root/$level/reports
  file mkdir $dir
  set prefix $dir/$stage

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
  report_design_area > $prefix.area.rpt

  # Cells by threshold voltage, taps and endcaps aside
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create L 0 SL 0 R 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set die [$block getCoreArea]
  set core_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set summary [open $prefix.summary w]
  puts $summary [format "wns_ps %.1f" $wns]
  puts $summary [format "tns_ps %.1f" $tns]
  puts $summary [format "hold_ps %.1f" $hold]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
  puts $summary [format "cell_area_um2 %.0f" $cell_area]
  puts $summary [format "macro_area_um2 %.0f" $macro_area]
  puts $summary [format "core_area_um2 %.0f" $core_area]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $summary
  puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells (SLVT %.1f%%), utilization %.1f%%" \
    $level $stage $wns $tns $hold $cells [expr {100.0 * [dict get $counts SL] / max($cells, 1)}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

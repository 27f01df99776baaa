# ============================================================================
# session.tcl
# Opening, saving and reporting a stage of a level
# ============================================================================

source flow/common/kit.tcl

set build_root build
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set build_root $::env(BUILD_DIR)
}

# Eight threads, or four each when two runs share the machine
set threads 8
if {[info exists ::env(LAYOUT_THREADS)] && $::env(LAYOUT_THREADS) ne ""} {
  set threads $::env(LAYOUT_THREADS)
}
set_thread_count $threads

# Layout runs at the slow corner until the clock tree is built, and at the
# slow and fast corners from then on. A view of one corner (SS, TT or FF) is
# made in a session of its own, so that no corner's values leak into another.
set corner SS
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}
set corners [list $corner]

# The top sees each slice through the slice's abstract and timing view
proc block_lefs {level} {
  global build_root
  if {$level eq "hje_top"} {
    return [list $build_root/hje_slice/hje_slice.lef]
  }
  return {}
}

proc block_libs {level corner} {
  global build_root
  if {$level eq "hje_top"} {
    return [list $build_root/hje_slice/hje_slice_[string tolower $corner].lib]
  }
  return {}
}

# Kit views, block views and the cells kept out of the design. With more
# than one corner each library is read for its own corner.
proc load_libs {level} {
  global kit_dont_use corners
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach lib_corner $corners {
    foreach lib [concat [kit_libs $lib_corner] [block_libs $level $lib_corner]] {
      if {[llength $corners] > 1} {
        read_liberty -corner $lib_corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  set_dont_use [concat $kit_dont_use {DFF*_ASAP7_75t_SL}]
  unset_dont_use {ICG*_ASAP7_75t_R}
}

# Object queries of the constraints are counted when they match nothing, so
# that the stage report can give the number of unmatched constraints.
set unmatched_constraints 0

proc count_unmatched {command args} {
  set found [uplevel 1 [list ::matched_$command {*}$args]]
  if {[llength $found] == 0 && "-quiet" ni $args} {
    incr ::unmatched_constraints
  }
  return $found
}

proc load_constraints {level} {
  global kit_dir
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::matched_$command
    interp alias {} ::$command {} count_unmatched $command
  }
  set status [catch {read_sdc flow/constraints/$level.sdc} message options]
  foreach command $queries {
    interp alias {} ::$command {}
    rename ::matched_$command ::$command
  }
  if {$status} {
    return -options $options $message
  }
  source $kit_dir/setRC.tcl

  # A level whose long nets run on the upper layers estimates its signal
  # wires on the layer that it names, in place of the kit's mean value
  if {[info exists ::signal_layer]} {
    set_wire_rc -signal -layer $::signal_layer
  }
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

source flow/common/report.tcl

# ============================================================================
# handoff.tcl
# Final netlist and one mode's constraints of a level
# ============================================================================
# LEVEL (hje_slice or hje_top) and SIGNOFF_MODE (func or shift) come from
# the environment.

source flow/common/session.tcl
set level $::env(LEVEL)
if {$level ni {hje_slice hje_top}} {
  error "handoff.tcl: unknown level '$level'"
}
source flow/[string range $level 4 end]/settings.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Routed level with its parasitics at both corners
# ============================================================================
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick from the extracted tree at both corners, as the
# final stage does.
set corners $timing_corners
load_libs $level
read_db $build_root/$level/final.odb
foreach timing_corner $corners {
  read_spef -corner $timing_corner $build_root/$level/final.spef
}
set ::clock_tree_built 1
load_constraints $level
set_propagated_clock [all_clocks]
if {$unmatched_constraints} {
  error "handoff.tcl: $unmatched_constraints constraints of $level match nothing"
}

# ============================================================================
# Constraints of the mode
# ============================================================================
# The writer names the slow corner's library in every driving cell. The
# name is taken out, so that the file serves each corner.
set sdc $build_root/$level/${level}_$mode.sdc
write_sdc -no_timestamp $sdc.raw
set raw [open $sdc.raw]
set written [open $sdc w]
set drivers 0
foreach line [split [string trimright [read $raw] "\n"] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    if {![regsub { -library \S+} $line {} line] || [string match "* -library *" $line]} {
      error "handoff.tcl: unexpected driving cell line in $sdc.raw: $line"
    }
    incr drivers
  }
  puts $written $line
}
close $raw
close $written
file delete $sdc.raw
puts "$level handoff: constraints of mode $mode written, $drivers driving cells written without a library"

# ============================================================================
# Netlist
# ============================================================================
# Fill and tap cells carry no signal and are left out. They stay in the GDS.
if {$mode eq "func"} {
  set physical [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern [concat $filler_masters $tap_master] {
      if {[string match $pattern $master]} {
        dict incr physical $master
        break
      }
    }
  }
  if {![dict size $physical]} {
    error "handoff.tcl: $level holds no fill or tap cell"
  }
  write_verilog -remove_cells [dict keys $physical] $build_root/$level/$level.v
  puts "$level handoff: netlist written without [tcl::mathop::+ {*}[dict values $physical]] fill and tap cells\
    of [dict size $physical] masters"
}

# ============================================================================
# view_repair.tcl
# Repair of the routed top as sign-off times it, one corner a session
# ============================================================================
# VIEW (ss or ff) comes from the environment, with CORNER set to match.
#
# The ECO stage repairs with SS and FF in one session, on the router's own
# extraction, and its port budgets count from the register that
# at_mean_arrival picks before any extraction is read. Sign-off times one
# corner a session, on its own kind of extraction, and picks that register
# on it; the flat timing check counts the budgets from the mean clock
# arrival itself (flow/common/outside.tcl). Port paths can read several
# picoseconds apart between these. This stage times the top as sign-off and
# the flat check do, one corner at a time, and mends what it finds:
#
#   ss  setup at SS, budgets from the mean arrival as the flat check counts
#       them, by sizing cells on the late paths (stage view_ss)
#   ff  hold at FF with the shift paths too, budgets from the register that
#       the SDC picks (stage view_ff). The cells of an early path take a
#       slower threshold voltage of the same footprint, which needs no new
#       wire, and a buffer goes in front of the endpoint only where hold
#       still misses after that. Each change must leave setup at SS above the
#       margin, so SS is loaded beside FF, each with sign-off's kind of
#       extraction. The ready inputs of the AXI port bind here: they pay the
#       whole spread of the picked register's arrival for both checks, and
#       have about 30 ps of setup at SS for a hold miss of a few ps at FF.
#
# Paths between registers read the same either way. Sign-off counts output
# setup from the picked register's late arrival and input hold from its
# early one, and the mean lies between them, so each stage counts the
# budgets of the ports that bind its check in the stricter way. Input setup
# and output hold are not judged in both. Each round routes the changed
# nets, extracts as sign-off does and times again.

source flow/common/session.tcl
source flow/top/settings.tcl

set view $::env(VIEW)
switch -- $view {
  ss {
    set from eco
    set stage view_ss
  }
  ff {
    set from view_ss
    set stage view_ff
  }
  default {
    error "view_repair: unknown view '$view'"
  }
}
if {[llength $corners] != 1 || [string tolower $corner] ne $view} {
  error "view_repair: view $view needs CORNER=[string toupper $view]"
}
if {$view eq "ff"} {
  set corners {SS FF}
}
# Up to view_rounds rounds a stage, each aiming for its margin
set view_rounds        2
set view_setup_margin  3.0
set view_hold_margin   3.0
# The hold buffer, 20 to 25 ps at SS before a single pin, for an endpoint
# still under view_buffer_below after the swaps, which needs view_hold_room
# of setup at SS for it
set view_hold_cell     BUFx2_ASAP7_75t_L
set view_buffer_below  0.0
set view_hold_room     28.0
# Threshold voltages from fast to slow, by the suffix of the cell name
set view_vt_order      {SL L R}

set reports $build_root/hje_top/reports

# ============================================================================
# The session as sign-off has it
# ============================================================================
load_libs hje_top
read_db $build_root/hje_top/$from.odb
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# Sign-off's kind of extraction of the database as it stands, read in place
# of the estimates
proc signoff_parasitics {tag} {
  global build_root
  set def $build_root/hje_top/$tag.def
  set spef $build_root/hje_top/$tag.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(OPENROAD) -no_init -exit flow/top/extract.tcl \
    > $build_root/hje_top/$tag.extract.log 2>@1
  if {[llength $::corners] > 1} {
    foreach timing_corner $::corners {
      read_spef -corner $timing_corner $spef
    }
  } else {
    read_spef $spef
  }
}

# The mean clock arrival at the top's registers, measured as the flat check
# measures it, in a session of the top alone: {clock ps ...}
proc mean_arrivals {tag} {
  global build_root corner threads
  set netlist $build_root/hje_top/$tag.v
  set out $build_root/hje_top/$tag.means
  set sdc flow/constraints/hje_top.sdc
  write_verilog $netlist
  set handle [open $sdc r]
  set clocks [lsort -unique [regexp -all -inline -- {\[at_mean_arrival\s+[^\s\]]+\]} [read $handle]]]
  close $handle
  set clocks [lsort -unique [lmap call $clocks {string trim [lindex $call 1] {]}}]]
  exec env MEAN_TOP=hje_top MEAN_NETLIST=$netlist MEAN_SPEF=$build_root/hje_top/$tag.spef \
    MEAN_BLOCK_LIBS=[block_libs hje_top $corner] MEAN_SDC=$sdc MEAN_MODE=func MEAN_CORNER=$corner \
    MEAN_CLOCKS=$clocks MEAN_OUT=$out MEAN_THREADS=$threads \
    tools/timing_session.sh flow/common/mean_arrival.tcl $build_root/hje_top/$tag.means.log $threads
  set means {}
  set handle [open $out r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^mean (\S+) (\S+)$} $line -> clock value]} {
      dict set means $clock $value
    }
  }
  close $handle
  if {[lsort [dict keys $means]] ne [lsort $clocks]} {
    error "view_repair: $out gives means of [dict keys $means], not of $clocks"
  }
  return $means
}

# The constraints are read after the extraction, so that the register that
# the port budgets count from is picked on it, as sign-off picks it. The SS
# stage reads them with the budgets counted from the mean arrival instead.
signoff_parasitics ${stage}_in
set ::clock_tree_built 1
if {$view eq "ss"} {
  source flow/common/outside.tcl
  set means [mean_arrivals ${stage}_in]
  puts "view: budgets count from the mean arrivals $means (ps)"
  read_sdc [outside_sdc flow/constraints/hje_top.sdc $build_root/hje_top/$stage.sdc $means]
  source $kit_dir/setRC.tcl
  set_wire_rc -signal -layer $signal_layer
} else {
  load_constraints hje_top
}
set_wire_rc -clock -layer $clock_layer
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
report_stage hje_top ${stage}_in

# ============================================================================
# Endpoints under a margin
# ============================================================================
# {name slack object} of each endpoint whose worst path has less slack than
# the margin, worst first
proc endpoints_under {side margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    lappend found [list [get_full_name $pin] [get_property $path_end slack] $pin]
  }
  return [lsort -real -index 1 $found]
}

# Every pin of the instances given, and of the nets on them, loses its wire
proc unroute_instances {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength [lsort -unique $nets]]
}

# Only the instances named move when the placement is made legal
proc legalize_only {names} {
  set block [ord::get_db_block]
  set moving {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set moving $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Routes what the round changed, extracts as sign-off does and reports
proc finish_round {tag} {
  global reports route_iterations
  global_route -end_incremental
  detailed_route -output_drc $reports/$tag.drc.rpt -droute_end_iter $route_iterations -verbose 1
  signoff_parasitics $tag
  report_stage hje_top $tag
}

# ============================================================================
# SS: setup
# ============================================================================
# Cells on paths under the margin take another size or threshold voltage.
# Nothing is added, and the clock tree stays as it is.
proc repair_setup_round {round} {
  global view_setup_margin
  set late [endpoints_under max $view_setup_margin]
  puts "view: round $round, [llength $late] endpoints under $view_setup_margin ps of setup slack at SS"
  if {![llength $late]} {
    return 0
  }
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $view_setup_margin -sequence {size vt_swap} -skip_last_gasp
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  puts "view: round $round changed [llength $changed] cells"
  if {![llength $changed]} {
    global_route -end_incremental
    return 0
  }
  legalize_only $changed
  unroute_instances $changed
  finish_round view_ss_$round
  return [llength $changed]
}

# ============================================================================
# FF: hold
# ============================================================================
# scan_en is free while the early endpoints are listed, so that the shift
# paths into SI count too.

# The slower variant of a cell with the same footprint, or "" for none
proc slower_master {master} {
  global view_vt_order
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base vt]} {
    return ""
  }
  set at [lsearch -exact $view_vt_order $vt]
  if {$at < 0} {
    return ""
  }
  foreach slower [lrange $view_vt_order [expr {$at + 1}] end] {
    set name $base$slower
    if {[llength [get_lib_cells -quiet */$name]] && [[ord::get_db] findMaster $name] ne "NULL"} {
      return $name
    }
  }
  return ""
}

# Least setup slack at the outputs of an instance
proc output_setup {inst} {
  set least 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# Slower threshold voltages along the early path to one endpoint, from the
# endpoint back, while its hold is under the margin and setup at SS stays
# above it. Returns the instances changed.
proc slow_early_path {entry} {
  global view_hold_margin view_setup_margin
  lassign $entry name hold pin
  set changed {}
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  if {$path_end eq ""} {
    return $changed
  }
  set cells {}
  set points [get_property $path_end points]
  foreach point $points {
    set point_pin [get_property $point pin]
    if {[catch {get_cells -of_objects $point_pin} inst] || ![llength $inst]} {
      continue
    }
    if {[get_property $point_pin direction] eq "output" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  # A launching register keeps its cell; a path from a port has none
  set first [get_property [lindex $points 0] pin]
  if {![catch {get_cells -of_objects $first} inst] && [llength $inst]} {
    set cells [lrange $cells 1 end]
  }
  foreach inst [lreverse $cells] {
    if {[get_property $pin slack_min] >= $view_hold_margin} {
      break
    }
    while {1} {
      set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
      set master [[$db_inst getMaster] getName]
      set slower [slower_master $master]
      if {$slower eq ""} {
        break
      }
      set before [get_property $pin slack_min]
      replace_cell $inst $slower
      if {[output_setup $inst] < $view_setup_margin || [get_property $pin slack_min] <= $before} {
        replace_cell $inst $master
        break
      }
      lappend changed [get_full_name $inst]
      puts "view: [get_full_name $inst] $master -> $slower, hold at $name [format %.1f [get_property $pin slack_min]] ps"
    }
  }
  return $changed
}

proc repair_hold_round {round} {
  global view_hold_margin view_setup_margin view_hold_cell view_hold_room view_buffer_below
  unset_case_analysis [get_ports scan_en]
  set early [endpoints_under min $view_hold_margin]
  puts "view: round $round, [llength $early] endpoints under $view_hold_margin ps of hold slack"
  set swapped {}
  foreach entry $early {
    lappend swapped {*}[slow_early_path $entry]
  }
  puts "view: round $round, [llength [lsort -unique $swapped]] cells to a slower threshold voltage"

  # Buffers where the swaps left hold missed
  set still [endpoints_under min $view_buffer_below]
  set_case_analysis 0 [get_ports scan_en]
  if {![llength $still]} {
    return 0
  }
  global_route -start_incremental
  set block [ord::get_db_block]
  set added {}
  set touched {}
  foreach entry $still {
    lassign $entry name hold pin
    set setup [get_property $pin slack_max]
    if {[catch {get_cells -of_objects $pin} cells] || ![llength $cells]} {
      puts "view: $name is a port, left at $hold ps of hold"
      continue
    }
    if {$setup < $view_hold_room} {
      puts "view: $name keeps [format %.1f $setup] ps of setup at SS, too little for a buffer, and $hold ps of hold"
      continue
    }
    set old_net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $view_hold_cell -load_pins $pin -buffer_name view_hold -net_name view_hold
    set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    lappend added $buffer
    lappend touched $old_net
    puts "view: $buffer in front of $name (hold $hold ps, setup at SS $setup ps)"
  }
  puts "view: round $round added [llength $added] buffers"
  if {![llength $added]} {
    global_route -end_incremental
    return 0
  }
  legalize_only $added
  unroute_instances $added
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  finish_round view_ff_$round
  return [llength $added]
}

# ============================================================================
# Rounds
# ============================================================================
if {$view eq "ss"} {
  for {set round 1} {$round <= $view_rounds} {incr round} {
    if {![repair_setup_round $round]} {
      break
    }
  }
} else {
  for {set round 1} {$round <= $view_rounds} {incr round} {
    if {![repair_hold_round $round]} {
      break
    }
  }
}

global_connect
set drc_violations [drc_violations $reports/$stage.drc.rpt]
save_stage hje_top $stage
report_stage hje_top $stage
report_gate hje_top $stage 1 $drc_violations

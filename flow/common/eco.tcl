# ============================================================================
# eco.tcl
# Timing repair on a routed level's extracted parasitics
# ============================================================================
# LEVEL (hje_slice or hje_top) comes from the environment.

source flow/common/session.tcl
source flow/common/scan.tcl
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

# ============================================================================
# Hold buffers on failing setup paths
# ============================================================================
# The hold repair before routing worked on estimated wires and clock
# arrivals. On the extracted routes of x23 the four hold buffers in front of
# m_axi_arready's fanout had 41.8 ps of hold slack left and cost about 90 ps
# of setup at SS. A hold buffer on a failing setup path is taken out while
# its path keeps at least hold_prune_margin of hold slack; its delay at the
# slowest corner is taken as twice the least delay that the session reads.
proc prune_hold_buffers {margin} {
  set candidates {}
  foreach inst [get_cells -quiet hold*] {
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set setup [get_property $out slack_max]
    if {$setup < 0} {
      lappend candidates [list [get_full_name $inst] $setup]
    }
  }
  set removed {}
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    set in [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[get_property $out slack_max] >= 0} {
      continue
    }
    set delay [expr {min([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                         [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
    if {[get_property $out slack_min] - 2.0 * max($delay, 0.0) < $margin} {
      continue
    }
    # One of the buffer's two nets remains and takes the other's pins
    set net_names [list [get_full_name [get_nets -of_objects $in]] [get_full_name [get_nets -of_objects $out]]]
    # remove_buffers with a name that matches nothing takes out every buffer
    if {[llength [get_cells -quiet $name]] != 1} {
      error "eco: hold buffer $name is not one cell"
    }
    remove_buffers $name
    lappend removed $name
    foreach net_name $net_names {
      set net [[ord::get_db_block] findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: [llength $removed] of [llength $candidates] hold buffers on failing setup paths taken out"
  return [llength $removed]
}

# ============================================================================
# Scan chain ends
# ============================================================================
# A synchronizer's first stage may feed its second stage alone, so a chain
# that ends on one gives it the scan output as a second load, which the
# crossing check refuses (x34: chain 15 ended on
# u_apb.g_irq_sync[0].u_sync.meta). The chain's last flop that is no first
# stage then takes the end: its SI pin moves to the first stage's output, the
# next element's SI pin to the net that fed it, and the chain's way to the
# port to the net that the flop drove. The three nets are routed again.
proc first_stage {inst} {
  regexp {\.meta\$} [$inst getName]
}

proc move_chain_ends_off_first_stages {} {
  set block [ord::get_db_block]
  set touched {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set elements [trace_chain [$bterm getName]]
    lassign [lindex $elements end] last last_pin
    if {$last_pin ne "SI" || ![first_stage $last]} {
      continue
    }
    set index [llength $elements]
    while {[incr index -1] >= 0} {
      lassign [lindex $elements $index] moved pin
      if {$pin eq "SI" && ![first_stage $moved]} {
        break
      }
    }
    if {$index < 0} {
      error "eco: [$bterm getName] holds no flop to end on in place of [$last getName]"
    }
    lassign [lindex $elements [expr {$index + 1}]] next next_pin

    # The sink on the last flop's output that leads to the scan output
    set end_net [[$last findITerm QN] getNet]
    set end_sink ""
    foreach sink [$end_net getBTerms] {
      if {[string match scan_out* [$sink getName]]} {
        set end_sink $sink
      }
    }
    foreach sink [$end_net getITerms] {
      if {[$sink getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB|CKINV)} [[[$sink getInst] getMaster] getName]]} {
        foreach output [[$sink getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [lsearch -index 0 [chain_loads [$output getNet]] port] >= 0} {
            set end_sink $sink
          }
        }
      }
    }
    if {$end_sink eq ""} {
      error "eco: no way from [$last getName] to the end of [$bterm getName]"
    }

    set moved_si [$moved findITerm SI]
    set next_si [$next findITerm $next_pin]
    set feed_net [$moved_si getNet]
    set after_net [$next_si getNet]
    $next_si disconnect
    $next_si connect $feed_net
    $moved_si disconnect
    $moved_si connect $end_net
    $end_sink disconnect
    $end_sink connect $after_net
    lappend touched $feed_net $after_net $end_net
    puts "eco: [$bterm getName] ended on [$last getName], now on [$moved getName]"
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $touched]
}

if {$level eq "hje_top"} {
  global_route -start_incremental
  prune_hold_buffers $hold_prune_margin
  move_chain_ends_off_first_stages
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_prune.drc.rpt -droute_end_iter $route_iterations -verbose 1
  set faults [expr {[detailed_route_num_drvs] > 0 ? "-allow_connection_faults" : ""}]
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$faults
  write_spef $build_root/$level/eco_prune.spef
  foreach timing_corner $corners {
    read_spef -corner $timing_corner $build_root/$level/eco_prune.spef
  }
  report_stage $level eco_pruned
}
repair_on_routes $eco_rounds $eco_setup_margin $eco_hold_margin $kit_dir/rcx_patterns.rules

# ============================================================================
# Sign-off's extraction
# ============================================================================
# Sign-off extracts the top in OpenROAD, which takes each straight wire as one
# resistor with its couplings at the far end. On x25 it read -62.1 ps where
# the router's own extraction read -34.9 ps, and slews up to 722 ps on the
# links that cross the south row. The stage reports the routed top in that
# extraction too, so that the log gives the figures sign-off will read.
if {$level eq "hje_top"} {
  set def $build_root/hje_top/eco_signoff.def
  set spef $build_root/hje_top/eco_signoff.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(OPENROAD) -no_init -exit flow/top/extract.tcl \
    > $build_root/hje_top/eco_signoff.log 2>@1
  foreach timing_corner $corners {
    read_spef -corner $timing_corner $spef
  }
  report_stage $level eco_signoff
  with_output_to_variable text {report_check_types -max_slew -violators}
  puts "eco: [llength [lsearch -all [split $text "\n"] *VIOLATED*]] pins over their slew limit in sign-off's extraction"
}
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

# ============================================================================
# cts.tcl
# Top clock trees and repair at SS and FF
# ============================================================================

source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/top/settings.tcl
source flow/top/mouths.tcl
source flow/top/south_branches.tcl
source flow/top/strip_cones.tcl
source tools/layout_options.tcl

set corners $timing_corners
open_stage hje_top place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_wire_rc -clock -layer $clock_layer

# ============================================================================
# Clock trees
# ============================================================================
# The slices are sinks whose own tree delay comes from their timing views,
# so the tree reaches their pins that much ahead of the top's flops.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew

# Clock nets that reach no register are kept on M6 and M7. With M4 and up
# open to them, the global route read the tree 70 ps (11%) slower at SS
# than the placement and the extraction did, and the hold repair on global
# routes paid for that on every port path and every link out of a slice.
set trunk_layers M6-M7

set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set reaches_register 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      set reaches_register 1
      break
    }
  }
  if {!$reaches_register} {
    lappend trunk_nets [$net getName]
  }
}
keep_on_layers [get_nets $trunk_nets] $trunk_layers
puts "clock: [llength $trunk_nets] nets of the tree kept on $trunk_layers"

# ============================================================================
# Skew on purpose
# ============================================================================
# Clock arrivals are compared by the mean of their early and late times
proc mid_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "mid_arrival: no rising clk at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "output_net: [$inst getName] drives nothing"
}

# The tree balances the slices' registers 5 to 15 ps ahead of the top's
# mean. A delay cell at each south slice's pin (about 20 ps at SS and 11 ps
# at FF) puts them slightly after it, which the links into those slices
# need for setup and the links out of them for hold. The north slices stay
# as they are, since their links over the crossing miss setup both ways.
set slice_delay_master BUFx2_ASAP7_75t_L

set slice_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_insts $inst
  }
}
set south_y [tcl::mathfunc::min {*}[lmap inst $slice_insts {lindex [$inst getLocation] 1}]]
foreach inst $slice_insts {
  if {[lindex [$inst getLocation] 1] != $south_y} {
    continue
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set net [$pin getNet]
  $pin disconnect
  set name clkbuf_[$inst getName]_delay
  $pin connect [clock_buffer $slice_delay_master $name $net [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {[$box yMin] - round(3.0 * $dbu)}]]
  set_dont_touch $name
}

# Registers that take an input straight from its pin (the probe data and
# the AXI read channel) hold only with delay of their own, since the
# input's least delay is 0 at the mean arrival. Their clock gate, or their
# leaf buffer where they have none, moves one level up the tree, as long as
# that leaves them within early_window of the mean at SS and FF. The clocks
# check allows 30 ps.
set early_window 22.0

set captured {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|apb_|scan_|rst_n)} [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [output_net $inst]
        } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          dict set captured [$inst getName] $inst
        }
      }
    }
    set nets $next
  }
}

set movers {}
dict for {name register} $captured {
  set mover [net_driver [[$register findITerm CLK] getNet]]
  set cell $mover
  while {$cell ne "" && ![string match ICG* [[$cell getMaster] getName]]} {
    set cell [net_driver [input_net $cell]]
  }
  if {$cell ne ""} {
    set mover $cell
  }
  dict lappend movers [$mover getName] $register
}

set ::clock_tree_built 1
estimate_parasitics -placement
foreach timing_corner $corners {
  dict set means $timing_corner [mean_clock_arrival clk $timing_corner]
}
set moved 0
dict for {name registers} $movers {
  set cell [$block findInst $name]
  set pin [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
  set net [$pin getNet]
  set parent [net_driver $net]
  if {$parent eq "" || [string match ICG* [[$parent getMaster] getName]]} {
    continue
  }
  $pin disconnect
  $pin connect [input_net $parent]
  estimate_parasitics -placement
  set earliest 0.0
  foreach timing_corner $corners {
    foreach register $registers {
      set ahead [expr {[dict get $means $timing_corner] - [mid_arrival [get_pins [$register getName]/CLK] $timing_corner]}]
      set earliest [expr {max($earliest, $ahead)}]
    }
  }
  if {$earliest > $early_window} {
    $pin disconnect
    $pin connect $net
  } else {
    incr moved
  }
}
estimate_parasitics -placement
puts "clock: $moved of [dict size $movers] clock cells above [dict size $captured] input registers moved up a level"

# ============================================================================
# Scan chains in clock order
# ============================================================================
set removed [restitch_by_clock [llength [get_ports scan_in*]] [expr {int($scan_band * $dbu)}]]
puts "scan: chains in clock order, $removed buffers of the old order removed"

# Each scan input enters its chain through two delay cells. Its least
# delay is 0 at the mean arrival, and the hold repair's estimate of the
# path to the first flop missed by 10 ps at sign-off (top_final_8). Shift
# and the functional bound both leave nanoseconds of setup.
set scan_delay_master BUFx2_ASAP7_75t_L
set scan_delays 2

foreach port [get_ports scan_in*] {
  set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _]_delay
  for {set index 0} {$index < $scan_delays} {incr index} {
    set_dont_touch [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $scan_delay_master \
      -buffer_name ${name}_$index -net_name ${name}_${index}_net]
  }
}

# Port budgets follow the tree's mean arrival from here on. The constraints
# are read again once the new clock nets have parasitics, or the reference
# register nearest the mean would be chosen by their cell delays alone.
estimate_parasitics -placement
load_constraints hje_top
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]

# ============================================================================
# Timing repair
# ============================================================================
# scan_en is freed for the design repair, which buffers it, and for the
# hold repair, so that the shift paths into SI are repaired too. Setup is
# repaired with scan_en held, since in the shift mode its paths have 10 ns.
pull_south_branches cts
pull_strip_cones cts
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

set_placement_padding -global -left $cell_padding -right $cell_padding
pad_mouths
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
save_stage hje_top cts
report_stage hje_top cts
report_clock_skew > $build_root/hje_top/reports/cts.skew.rpt
report_gate hje_top cts

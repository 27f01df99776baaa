# ============================================================================
# flat_timing.tcl
# Timing of one mode and corner across both levels
# ============================================================================
# Inputs come from the environment, set by checks/flat_timing.py.

foreach name {FLAT_TOP FLAT_NETLISTS FLAT_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set blocks {}
if {[info exists ::env(FLAT_BLOCKS)]} {
  set blocks $::env(FLAT_BLOCKS)
}
file mkdir $out
set prefix $out/${mode}_$corner

source flow/common/kit.tcl
if {[info exists ::env(FLAT_THREADS)]} {
  set_thread_count $::env(FLAT_THREADS)
}

# ============================================================================
# Netlists and parasitics
# ============================================================================
foreach lef [kit_lefs] {
  read_lef $lef
}
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
# The blocks' parasitics are read at their instances, which needs the
# hierarchy kept in the linked design.
if {[llength $blocks]} {
  link_design -hier $top
} else {
  link_design $top
}

read_spef $::env(FLAT_SPEF)
foreach instance $blocks {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================
# The top's SDC is read as sign-off reads it, after the clock tree. Where it
# counts port budgets from the mean clock arrival, they count from the mean
# that the session on the top alone measured (FLAT_MEANS: clock and ps), as
# flat_timing.py and flow/common/outside.tcl explain.
source flow/common/outside.tcl
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set means {}
if {[info exists ::env(FLAT_MEANS)]} {
  set means $::env(FLAT_MEANS)
}
set sdc $::env(FLAT_SDC)
if {[llength $means]} {
  set sdc [outside_sdc $sdc $prefix.sdc $means]
  dict for {clock mean} $means {
    puts "flat_timing: budgets of $clock count from its mean arrival, $mean ps"
  }
}
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The slices' SRAMs have a typical view only. The slice's SDC derates them
# by 10%, and the top's SDC, which has no SRAM of its own, does not.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late  -cell_delay 1.10 $typical_only
  set_timing_derate -early -cell_check 1.10 $typical_only
  set_timing_derate -late  -cell_check 1.10 $typical_only
}

# ============================================================================
# Reports
# ============================================================================
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt

# Net of each driver without parasitics, with its loads across the levels
set drivers {}
set section ""
set listing [open $prefix.annotation.rpt r]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^Found [0-9]+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name
  }
}
close $listing
set nets_report $prefix.unannotated_nets.rpt
close [open $nets_report w]
foreach name $drivers {
  set handle [open $nets_report a]
  puts $handle "driver $name"
  close $handle
  if {[catch {report_net $name >> $nets_report} message]} {
    set handle [open $nets_report a]
    puts $handle "error $message"
    close $handle
  }
}

report_checks -path_delay max -group_path_count 10 -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
check_setup -unconstrained_endpoints > $prefix.unconstrained.rpt

set summary [open $prefix.summary w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $summary "end"
close $summary
puts "flat_timing: $mode $corner done"

# ============================================================================
# mean_arrival.tcl
# Mean clock arrival at the top's registers, which port budgets count from
# ============================================================================
# Inputs come from the environment, set by checks/flat_timing.py and by the
# top's stage view_ss (flow/top/view_repair.tcl): the top's
# netlist and parasitics, the blocks' timing views of the corner, the SDC,
# the mode, the corner and the clocks. The top is timed alone, each block by
# its view, as its own sign-off run times it, and the mean clock arrival at
# the top's registers (mean_clock_arrival, blocks left out) is written to
# MEAN_OUT as lines 'mean CLOCK PS', then 'end'.

foreach name {MEAN_TOP MEAN_NETLIST MEAN_SPEF MEAN_BLOCK_LIBS MEAN_SDC
              MEAN_MODE MEAN_CORNER MEAN_CLOCKS MEAN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "mean_arrival: $name is not set"
  }
}
source flow/common/kit.tcl
if {[info exists ::env(MEAN_THREADS)]} {
  set_thread_count $::env(MEAN_THREADS)
}

# '-' stands for no block. A block's view marks it a macro
# (is_macro_cell), which the mean leaves out as sign-off does.
set block_libs [lsearch -all -inline -not -exact $::env(MEAN_BLOCK_LIBS) -]
foreach lib [concat [kit_libs $::env(MEAN_CORNER)] $block_libs] {
  read_liberty $lib
}
read_verilog $::env(MEAN_NETLIST)
link_design $::env(MEAN_TOP)
read_spef $::env(MEAN_SPEF)

set ::env(SIGNOFF_MODE) $::env(MEAN_MODE)
set ::clock_tree_built 1
read_sdc $::env(MEAN_SDC)
set_propagated_clock [all_clocks]

set handle [open $::env(MEAN_OUT) w]
foreach clock $::env(MEAN_CLOCKS) {
  # A clock that reaches no register has no mean to count from
  set object [get_clocks $clock]
  if {[get_property $object is_virtual] || ![llength [all_registers -clock $object -edge_triggered]]} {
    close $handle
    error "mean_arrival: $clock reaches no register"
  }
  set mean [mean_clock_arrival $clock]
  if {![string is double -strict $mean]} {
    close $handle
    error "mean_arrival: the mean clock arrival of $clock is $mean"
  }
  puts $handle [format "mean %s %.3f" $clock $mean]
}
puts $handle "end"
close $handle
puts "mean_arrival: $::env(MEAN_MODE) $::env(MEAN_CORNER) done"

# ============================================================================
# outside.tcl
# Port budgets counted from the mean clock arrival itself
# ============================================================================
# The top's SDC counts its port budgets from the mean clock arrival at the
# registers through at_mean_arrival, which names the register nearest that
# mean as the reference pin, so that one file serves before and after the
# tree. A reference pin brings that register's own spread of early and late
# arrival (5% derates on about 700 ps of tree, about 94 ps at SS) and its
# shared part of the tree with each port register into every port path,
# and the register nearest the mean is one of hundreds within a fraction of
# a picosecond of it, so that the timer's pick among them moves a port path
# by tens of picoseconds.
#
# outside_sdc writes a copy of an SDC in which each at_mean_arrival CLOCK
# gives '-clock CLOCK_outside' instead: a virtual clock with CLOCK's period
# and waveform, whose source latency is the mean arrival given for CLOCK,
# and the requirements' uncertainty (21 ps setup, 8 ps hold). Paths between
# registers keep their clocks; a port path then runs between the mean
# arrival and the port register's own early or late arrival.

set outside_setup_uncertainty 21.0
set outside_hold_uncertainty  8.0

# The clock that stands for the world outside CLOCK, at the mean arrival
proc outside_clock {clock mean} {
  global outside_setup_uncertainty outside_hold_uncertainty
  set name ${clock}_outside
  if {![llength [get_clocks -quiet $name]]} {
    set source [lindex [get_clocks $clock] 0]
    set waveform [lmap edge [$source waveform] {sta::time_sta_ui $edge}]
    create_clock -name $name -period [get_property $source period] -waveform $waveform
    set_clock_latency -source $mean [get_clocks $name]
    set_clock_uncertainty -setup $outside_setup_uncertainty [get_clocks $name]
    set_clock_uncertainty -hold $outside_hold_uncertainty [get_clocks $name]
  }
  return [list -clock $name]
}

# Copies SDC to OUT with each at_mean_arrival of a clock in MEANS (a dict of
# clock and mean arrival) replaced; a call of another clock is an error.
proc outside_sdc {sdc out means} {
  set handle [open $sdc r]
  set text [read $handle]
  close $handle
  dict for {clock mean} $means {
    set call "\[at_mean_arrival $clock\]"
    if {![regexp -all -- "***=$call" $text]} {
      error "outside_sdc: $sdc never calls at_mean_arrival $clock"
    }
    set text [string map [list $call "\[outside_clock $clock $mean\]"] $text]
  }
  if {[regexp {\[at_mean_arrival\s+([^\s\]]+)\]} $text -> clock]} {
    error "outside_sdc: no mean arrival is given for $clock, which $sdc counts budgets from"
  }
  set handle [open $out w]
  puts -nonewline $handle $text
  close $handle
  return $out
}

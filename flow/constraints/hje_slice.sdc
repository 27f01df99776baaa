# ============================================================================
# hje_slice.sdc
# Slice clock, port budgets and derates by mode
# ============================================================================

# The mode comes from the environment (func or shift), func by default.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "hje_slice.sdc: unknown mode '$mode'"
}

# ============================================================================
# Clock
# ============================================================================
if {$mode eq "func"} {
  set period 709.0
} else {
  set period 10000.0
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# ============================================================================
# Test mode
# ============================================================================
if {$mode eq "func"} {
  # scan_en is held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================
# The slice's timing views are written without drivers, since a driver on
# the clock port would be counted into every arc of the view.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Every slice port is registered within one buffer of its pin, and the top
# reaches the pin from a column station in the strip below. The period is
# shared across the boundary as follows (T = 709 ps in func).
#
#   input   top station flop to slice pin   0.60 T = 425 ps  (set_input_delay -max)
#           slice pin to first flop         0.40 T = 284 ps, less setup and uncertainty
#   output  slice flop to slice pin         0.30 T = 213 ps
#           slice pin to top station flop   0.70 T = 496 ps  (set_output_delay -max)
#
# Hold is split at the pin too. At FF a station flop of the top launches no
# earlier than its clock-to-output of 28 ps (27 ps with the 5% early derate),
# so the slice counts on 20 ps before its pin and keeps 7 ps for skew between
# the two levels. The top's station flop needs under 3 ps of hold plus 8 ps of
# uncertainty, so the slice holds its outputs for 15 ps after its own clock
# (set_output_delay -min -15) and the top may add no wire at all.
#
# The same shares hold in shift mode, scaled to its period.
set input_share      0.60
set output_share     0.70
set input_min        20.0
set output_min      -15.0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

set_input_delay  {*}$outside -max [expr {$input_share * $period}]  $data_inputs
set_input_delay  {*}$outside -min $input_min                        $data_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $data_outputs
set_output_delay {*}$outside -min $output_min                       $data_outputs

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their delays get 10% each way and
# their setup and hold checks grow by 10%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late  -cell_check 1.10 $typical_only

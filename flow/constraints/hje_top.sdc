# ============================================================================
# hje_top.sdc
# Top clocks, port budgets, crossings and derates by mode
# ============================================================================

# The mode comes from the environment (func or shift), func by default.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "hje_top.sdc: unknown mode '$mode'"
}

# ============================================================================
# Clocks
# ============================================================================
# clk and apb_pclk are asynchronous. In shift mode both run at 100 MHz.
if {$mode eq "func"} {
  set core_period 709.0
} else {
  set core_period 10000.0
}
set apb_period 10000.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]
set_clock_uncertainty -setup 21.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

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
set clock_ports [get_ports {clk apb_pclk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 5.0  $clock_ports
set_load 2.0  [get_ports {in_* res_*}]
set_load 10.0 [get_ports m_axi_*]
set_load 5.0  [get_ports {apb_* scan_* rst_n}]

# ============================================================================
# Port budgets
# ============================================================================
# Budgets count from the mean clock arrival at the registers. Minimum delays
# are 0 on every interface.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_pclk]

# Data ports of one direction, without the clock ports
proc port_list {direction patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction && [get_full_name $port] ni {clk apb_pclk}} {
      lappend found $port
    }
  }
  return $found
}

# Probe in (the scan engine abuts)
set_input_delay  {*}$core -max 284.0 [port_list input  in_*]
set_input_delay  {*}$core -min 0.0   [port_list input  in_*]
set_output_delay {*}$core -max 284.0 [port_list output in_*]
set_output_delay {*}$core -min 0.0   [port_list output in_*]

# Result out
set_input_delay  {*}$core -max 320.0 [port_list input  res_*]
set_input_delay  {*}$core -min 0.0   [port_list input  res_*]
set_output_delay {*}$core -max 320.0 [port_list output res_*]
set_output_delay {*}$core -min 0.0   [port_list output res_*]

# AXI read and write (the fabric bridge sits across a channel)
set_input_delay  {*}$core -max 355.0 [port_list input  m_axi_*]
set_input_delay  {*}$core -min 0.0   [port_list input  m_axi_*]
set_output_delay {*}$core -max 355.0 [port_list output m_axi_*]
set_output_delay {*}$core -min 0.0   [port_list output m_axi_*]

# APB
set_input_delay  {*}$apb -max 4000.0 [port_list input  apb_*]
set_input_delay  {*}$apb -min 0.0    [port_list input  apb_*]
set_output_delay {*}$apb -max 4000.0 [port_list output apb_*]
set_output_delay {*}$apb -min 0.0    [port_list output apb_*]

# Scan. Chain 15 holds the flops of apb_pclk, the other chains those of clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_in  [get_ports {scan_in[15]}]
set apb_scan_out [get_ports {scan_out[15]}]

set_input_delay  {*}$core -max 4000.0 [concat $core_scan_in [get_ports scan_en]]
set_input_delay  {*}$core -min 0.0    [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core -max 4000.0 $core_scan_out
set_output_delay {*}$core -min 0.0    $core_scan_out
set_input_delay  {*}$apb  -max 4000.0 $apb_scan_in
set_input_delay  {*}$apb  -min 0.0    $apb_scan_in
set_output_delay {*}$apb  -max 4000.0 $apb_scan_out
set_output_delay {*}$apb  -min 0.0    $apb_scan_out

if {$mode eq "func"} {
  # The chains carry data only in the shift mode. In the functional mode a
  # scan_in reaches only SI pins that scan_en deselects, and a scan_out shows
  # the last flop of its chain, which no receiver reads. Their 4 ns budget
  # can't fit a 709 ps period, so these paths are bounded by the shift period
  # instead of being cut, and the chain heads keep a setup and hold check.
  set_max_delay $apb_period -from [get_ports scan_in*]
  set_max_delay $apb_period -to [get_ports scan_out*]
}

# ============================================================================
# Resets
# ============================================================================
# rst_n and apb_presetn are asynchronous and each enters a two-flop
# synchronizer of its own domain. They are bounded by one period of that
# domain and have no hold check. rst_n needs an arrival for its bound to
# apply, so it is launched at the edge of clk, without the tree's latency,
# which the bound ignores at the capturing end as well.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# The raw rst_n also forces the valids, in_ready and the AXI readies low
# through gates, since AXI4 wants the valids low from the moment reset
# asserts and no port may accept a transfer while its logic is in reset. They
# must fall at their pins within one core period of rst_n at its pin. The
# timer takes a port's output delay off such a bound, so each bound is written
# as the core period plus the output delay of its interface.
set_max_delay [expr {$core_period + 284.0}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports in_ready]
set_max_delay [expr {$core_period + 320.0}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports res_valid]
set_max_delay [expr {$core_period + 355.0}] -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_ports {m_axi_arvalid m_axi_awvalid m_axi_wvalid m_axi_rready m_axi_bready}]

# ============================================================================
# Crossings between clk and apb_pclk
# ============================================================================
# Commands, status and counters cross by a request and acknowledge handshake
# through two-flop synchronizers. Each crossing is bounded by the smaller
# period so that held fields settle before the synchronized request, and has
# no hold check.
set crossing_bound [expr {min($core_period, $apb_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

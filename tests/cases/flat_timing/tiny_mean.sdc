# ============================================================================
# tiny_mean.sdc
# Self-test clock and ports, with budgets from the mean clock arrival
# ============================================================================

create_clock -name clk -period 500.0 [get_ports clk]
set_clock_uncertainty -setup 21.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 80.0 [get_ports d]
set_input_delay {*}$outside -min 60.0 [get_ports d]
set_output_delay {*}$outside -max 50.0 [get_ports q]
set_output_delay {*}$outside -min 0.0 [get_ports q]

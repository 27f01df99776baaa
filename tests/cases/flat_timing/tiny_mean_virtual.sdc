# ============================================================================
# tiny_mean_virtual.sdc
# Self-test budgets from the mean arrival of a clock that reaches no register
# ============================================================================

create_clock -name clk -period 500.0 [get_ports clk]
create_clock -name outside -period 500.0
set_clock_uncertainty -setup 21.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]
source /opt/signoff/sdc.tcl
set budget [at_mean_arrival outside]
set_input_delay {*}$budget -max 80.0 [get_ports d]
set_input_delay {*}$budget -min 60.0 [get_ports d]
set_output_delay {*}$budget -max 50.0 [get_ports q]
set_output_delay {*}$budget -min 0.0 [get_ports q]

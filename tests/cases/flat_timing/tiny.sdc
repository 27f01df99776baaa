# ============================================================================
# tiny.sdc
# Self-test clock and ports, with room to spare
# ============================================================================

create_clock -name clk -period 500.0 [get_ports clk]
set_clock_uncertainty -setup 21.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
set_input_delay -max 80.0 -clock clk [get_ports d]
set_input_delay -min 60.0 -clock clk [get_ports d]
set_output_delay -max 50.0 -clock clk [get_ports q]
set_output_delay -min 0.0 -clock clk [get_ports q]

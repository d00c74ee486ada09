create_clock -name clk -period 8.333 [get_ports clk]
set_input_transition 0.2 [get_ports clk]

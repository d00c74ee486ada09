create_clock -name clk -period 8.333 [get_ports clk]
set_input_transition 0.2 [get_ports {clk rst_n en d}]
set_input_delay -clock clk 1.0 [get_ports {rst_n d}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

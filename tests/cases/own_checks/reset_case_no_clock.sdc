set_input_transition 0.2 [get_ports {clk rst_n d}]

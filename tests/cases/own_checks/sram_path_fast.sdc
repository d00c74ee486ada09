# 5 ns: shorter than the 64x64 memory's slow clock-to-output
create_clock -name clk -period 5.0 [get_ports clk]
set_input_transition 0.2 [get_ports clk]

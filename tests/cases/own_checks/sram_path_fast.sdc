# 5 ns: shorter than the 64x64 memory's slow clock-to-output
create_clock -name clk -period 5.0 [get_ports clk]
create_clock -name sck -period 40.0 [get_ports sck]
set_input_transition 0.2 [get_ports {clk sck}]
set_clock_groups -asynchronous -group clk -group sck

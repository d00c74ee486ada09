# cs_n changes 39.9 ns after SCK rises, too late for the next rise
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name sck -period 40.0 [get_ports sck]
set_input_transition 0.2 [get_ports {clk sck}]
set_clock_groups -asynchronous -group clk -group sck
set_input_delay -clock sck -max 39.9 [get_ports cs_n]
set_input_delay -clock sck -min 2.0 [get_ports cs_n]

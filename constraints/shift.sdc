# baltrum scan shift: test_mode and scan_en high, clk at 20 MHz

# Mode pins
# Shift holds both high: every flop takes SCD, every clock gate is open, the
# SPI registers take clk and six outputs carry the chain ends.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Core clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tester budgets: 40% of the period on every port, against clk at its pin
set tester_inputs [get_ports {rst_n test_mode scan_en bist_start spi_sck spi_cs_n spi_mosi rf0_d[*] rf1_d[*] rf2_d[*] rf3_d[*]}]
set_input_delay -clock clk -max 20.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 20.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

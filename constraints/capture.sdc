# baltrum scan capture: test_mode high, scan_en low, clk at 20 MHz

# Mode pins
# Capture holds test_mode high and scan_en low: flops take D, the SPI
# registers take clk through the test mux, so SPI and core registers are one
# clock domain here and their crossings are timed, hold included.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Tester budgets against clk at its pin: inputs settle within 40% of the
# period as in shift; outputs are strobed only at the end of the capture
# cycle, since the MISO register launches on the falling edge.
set tester_inputs [get_ports {rst_n test_mode scan_en bist_start spi_sck spi_cs_n spi_mosi rf0_d[*] rf1_d[*] rf2_d[*] rf3_d[*]}]
set_input_delay -clock clk -max 20.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 0.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# Scan data
# The netlist has SCD pins only from the scan swap on.
set scan_data [get_pins -quiet */SCD]
# With scan_en low every scan flop takes D, so nothing launched into SCD is captured.
if {[llength $scan_data]} { set_false_path -to $scan_data }

# baltrum functional mode: clk at 120 MHz, SPI at 25 MHz

# Mode pins
# Both are static in functional operation: test_mode selects the SPI clock
# and the scan-output muxes, scan_en the scan flops and clock-gate overrides.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Radio sample clock
# The divider register is high in phases 0, 1, 5 and 6: it rises with the clk
# edge that enters phase 0, falls entering phase 2 and rises again entering
# phase 5, which are clk edges 1, 5 and 11 counting rises and falls. The
# generated clock sits on the pad input behind that register, because one on
# the register's own output stops the tree builder.
create_generated_clock -name rf_clk_div -source [get_ports clk] -edges {1 5 11} \
    [get_pins u_pad_rf_clk/c2p]
create_generated_clock -name rf_clk -source [get_pins u_pad_rf_clk/c2p] -master_clock rf_clk_div \
    -divide_by 1 [get_ports rf_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {rf_clk_div rf_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rf_clk_div rf_clk}]

# The forwarded clock is also an output of its divider register. The radios
# time it only against their data, which the generated clock covers, so as an
# output it gets two clk periods (an output delay of minus one period).
set_output_delay -clock clk -max -8.333 [get_ports rf_clk]
set_output_delay -clock clk -min 0.0 [get_ports rf_clk]

# Radio control clock
# High in phases 0 to 4 of the ten-phase frame: clk edges 1, 11 and 21.
create_generated_clock -name rctl_clk_div -source [get_ports clk] -edges {1 11 21} \
    [get_pins u_pad_rctl_clk/c2p]
create_generated_clock -name rctl_clk -source [get_pins u_pad_rctl_clk/c2p] -master_clock rctl_clk_div \
    -divide_by 1 [get_ports rctl_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {rctl_clk_div rctl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rctl_clk_div rctl_clk}]

# The same holds for the control clock.
set_output_delay -clock clk -max -8.333 [get_ports rctl_clk]
set_output_delay -clock clk -min 0.0 [get_ports rctl_clk]

# SPI clock
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Radio data, against rf_clk at its pin
set radio_inputs [get_ports {rf0_d[*] rf1_d[*] rf2_d[*] rf3_d[*]}]
set_input_delay -clock rf_clk -max 12.0 $radio_inputs
set_input_delay -clock rf_clk -min 2.0 $radio_inputs

# A radio word launched at an rf_clk rise is taken by clk registers enabled at
# the fourth clk edge after it, so setup moves to that edge and hold back to
# the rise itself. The enable phase is checked by the capture assertions in
# clock_reset (capture_at_phase and the rose-rf_clk checks on i_capture and q_capture).
set_multicycle_path 4 -setup -end -from $radio_inputs -to [get_clocks clk]
set_multicycle_path 3 -hold -end -from $radio_inputs -to [get_clocks clk]

# I/Q select
# rf_iq changes as rf_clk falls and is sampled at its next rise, 25 ns later;
# the radios need it valid 12 ns before that rise.
set_output_delay -clock rf_clk -max 13.0 [get_ports rf_iq]
set_output_delay -clock rf_clk -min 0.0 [get_ports rf_iq]

# rf_iq is launched only at the clk edge that enters phase 2 or 7, three clk
# cycles before the rf_clk rise that samples it: clock_reset decodes rf_iq_o
# from the phase counter alone, and its rf_clk assertion ties the rises to
# phases 0 and 5. Hold stays at the same edge, the usual bound.
set_multicycle_path 3 -setup -start -from [get_clocks clk] -to [get_ports rf_iq]
set_multicycle_path 2 -hold -start -from [get_clocks clk] -to [get_ports rf_iq]

# Control bus
# Launched as rctl_clk falls, sampled by the radio at its next rise 41.667 ns
# later, valid within 12 ns.
set control_outputs [get_ports {rctl_data rctl_le}]
set_output_delay -clock rctl_clk -max 29.667 $control_outputs
set_output_delay -clock rctl_clk -min 0.0 $control_outputs

# The control registers load only at the clk edge that enters phase 5, five clk
# cycles before the sampling rise, as the clock_reset assertions on rctl_fall
# and on changes of rctl_data_func and rctl_le_func check. Hold stays at the
# same edge.
set_multicycle_path 5 -setup -start -from [get_clocks clk] -to $control_outputs
set_multicycle_path 4 -hold -start -from [get_clocks clk] -to $control_outputs

# SPI target
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 30.0 $spi_inputs
set_input_delay -clock spi_sck -min 2.0 $spi_inputs
set_output_delay -clock spi_sck -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# SPI and core clocks are asynchronous. Every crossing goes through a
# synchronizer or a holding register that a synchronized toggle qualifies, so
# setup is bounded to one clk period, without latency, and hold is not checked.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# MISO register
# spi_cs_n releases the falling-edge MISO register with the rest of the SCK
# side. It changes at most 30 ns after an SCK rise, 10 ns before the next one,
# and the first falling edge that may take the release follows that next rise.
# Recovery is checked at that edge and removal at the falling edge before the launch.
set miso_reset [get_pins u_core/u_spi_target/spi_miso*/RESET_B]
set_multicycle_path 2 -setup -end -from [get_ports spi_cs_n] -to $miso_reset
set_multicycle_path 1 -hold -end -from [get_ports spi_cs_n] -to $miso_reset

# spi_cs_n also enters clk through a synchronizer. Its bound from the pin
# counts the 30 ns input delay, so the path inside is held to one clk period.
set_max_delay 38.333 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]

# Asynchronous inputs
# rst_n asserts at any time and is released through the reset synchronizer;
# bist_start enters through a synchronizer. Both are taken against clk at
# its pin. bist_start is bounded to one period without latency. The paths of
# rst_n itself carry only the assertion, since the release leaves the
# synchronizer a clock later; they are bounded to two periods.
set_input_delay -clock clk 0.0 [get_ports {rst_n bist_start}]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports bist_start]
set_max_delay 16.666 -ignore_clock_latency -from [get_ports rst_n]

# Removal of rst_n is not checked at the synchronizer's own two flops. The
# second stage's D is low throughout reset, because the first stage's Q is 0,
# so a release that misses an edge at either stage delays the synchronized
# release by one clk cycle at most. Recovery keeps the bound above.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core/u_clock_reset/u_reset_sync/stage*_q*/RESET_B]

# Level outputs
# host_irq and bist_done are levels that the host reads without a clock of
# its own. They are taken against clk, and bounded to two clk periods from
# their register's edge, because the pad into 10 pF alone takes about 4.6 ns.
set level_outputs [get_ports {host_irq bist_done}]
set_output_delay -clock clk -max 0.0 $level_outputs
set_output_delay -clock clk -min 0.0 $level_outputs
set_max_delay 16.666 -from [get_clocks clk] -to $level_outputs

# Baltrum-MLR sign-off limits for the ECO level on the frozen release 1.3
# database: the same limits as baltrum.limits.toml, from the implementation
# specification.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells; this ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 64000

[limits]
# Static drop is linear in current: 2% at 1.25 times peak power is 1.6% at
# the peak-load workload.
ir_drop_pct = 1.6

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Targets are stated at the slow corner, and power is taken over the
# peak-load window that the workload run prints.
[power]
corner = "slow_1p08V_125C"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry ring and grid.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# The chip is filled.
[decks]
density = true

# Clocks in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rf_clk*"
modes = ["func"]
period_ns = 41.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rctl_clk*"
modes = ["func"]
period_ns = 83.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Clocks in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rf_clk*"
modes = ["shift"]
period_ns = 250.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "rctl_clk*"
modes = ["shift"]
period_ns = 500.0
uncertainty_ns = [0.05, 0.25]
optional = true

# Radio data: 12 ns clock-to-out and 2 ns hold, against the forwarded
# sample clock at its pin.
[[timing.port]]
name = "rf*_d*"
modes = ["func"]
input_ns = [2.0, 12.0]
driver = "sg13g2_buf_4"

# Control bus: launched at the falling edge of rctl_clk, sampled at the
# rising edge 41.667 ns later, valid within 12 ns.
[[timing.port]]
name = "rctl_data"
modes = ["func"]
output_ns = [0.0, 29.667]
load_ff = 10000

[[timing.port]]
name = "rctl_le"
modes = ["func"]
output_ns = [0.0, 29.667]
load_ff = 10000

# SPI: 10 ns setup and 2 ns hold at the rising edge of a 40 ns SCK.
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [2.0, 30.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [2.0, 30.0]
driver = "sg13g2_buf_4"

# MISO valid 15 ns after the falling edge, sampled at the next rising edge.
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10000

# Scan shift at 20 MHz: tester budget of 40% of the period on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Board: every input driven as a buffer of drive 4, every output into 10 pF.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput: one complex sample per lane every 10 core cycles, no stall.
[[goal]]
figure = "bench_cycles_per_sample"
max = 10.0

[[goal]]
figure = "bench_samples_dropped"
max = 0

# Outline frozen with the RTL: 53% utilization of the frozen netlist's
# scan-inserted cells and SRAMs gives a 1,961.76 x 1,961.82 um core, and the
# pad ring, bond pads and seal ring a 2,726 um square die.
[[goal]]
figure = "die_area_um2"
max = 7431076

# Sign-off of baltrum, the whole chip as one flat level
include = "signoff/baltrum.limits.toml"
design = "$src/design.json"
# A flat chip of some 80,000 cells on a 2.7 mm die: every tool gets three
# times its usual time
patience = 3

[vars]
# The patched sources of release 1.5, the flow's build folder and the layout
# stage that files.def names
src = "build/repair"
flow = "build/baltrum"
stage = "7_eco"

[files]
synth = "$flow/1_synth.v"
def = "$flow/$stage.def"
gds = "$flow/baltrum.gds"

# Release 1.1: clock gating brings power over the peak window at the slow
# corner to 52.0 mW, 20% under release 1.0's 65.06 mW
[[goal]]
figure = "power_mw"
max = 52.0

# Pads' Liberty beside the kit's cells, for each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = "$src/tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "$src/tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "$src/tb/sram_models.sv"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Capture is the project's own third mode: test_mode high and scan_en low put
# the SPI registers on clk, so hold between them and the core is timed too.
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Its clock and input budgets are those of scan shift; outputs are strobed
# at the end of the capture cycle.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 0.0]

# rf_iq changes as rf_clk falls and is sampled at its next rise, 25 ns later;
# like the control bus it is valid within 12 ns, so 13 ns remain outside.
[[timing.port]]
name = "rf_iq"
modes = ["func"]
output_ns = [0.0, 13.0]

# Output pads drive the 10 pF board load, beyond the limits of their own
# Liberty (0.7 to 2.6 pF, 1.2 ns) though within their tables.
[[timing.macro_pin]]
name = ["u_pad_rf_clk/pad", "u_pad_rf_iq/pad", "u_pad_rctl_clk/pad", "u_pad_rctl_data/pad", "u_pad_rctl_le/pad",
        "u_pad_spi_miso/pad", "u_pad_host_irq/pad", "u_pad_bist_done/pad"]
reason = "the specification's 10 pF board load on every output exceeds the pad's Liberty limits, inside its tables"

# Scan flops, chains and lockup latches come with the layout flow; the RTL
# muxes the chain ends onto existing pads, so no port is added.
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "full scan: flops are swapped to muxed scan flops after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock-tree branch to another"

# Reset: asynchronous assertion, release through the two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset, released through the reset synchronizer in clock_reset"

# In test mode the synchronizer is bypassed and the tester drives every reset.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizer so that scan controls every reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "an outside pin, taken into clk through a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "mode pins, held by the tester for a whole test and fixed in functional operation"

# SPI target: SCK side into clk. In capture the SPI registers take clk and
# the tester drives spi_cs_n within its budget against clk like every other
# pin, so chip select is a crossing in functional mode only.
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
modes = ["func"]
reason = "chip select, taken into clk through the two-flop synchronizer u_cs_sync"

# The holding registers and request toggle are reset by the chip reset alone,
# which reaches them from the clk-side synchronizer through the reset bypass.
[[crossing]]
scheme = "other"
from = ["u_core/u_clock_reset/u_reset_sync/stage2_q"]
to = ["u_core/u_spi_target/req_we", "u_core/u_spi_target/req_addr", "u_core/u_spi_target/req_wdata",
      "u_core/u_spi_target/req_toggle"]
modes = ["func"]
reason = "the synchronized chip reset releases these SCK-side registers without an SCK synchronizer. An SCK edge can meet the release only in a transfer that was under way when rst_n fell, and that transfer is refused: taken is 0, so req_toggle and req_wdata hold at every edge. req_we and req_addr can load at such an edge, but clk reads them only after a toggle, and the next transfer that is taken loads both at the end of its header, at or before its first toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_spi_target/req_toggle"]
reason = "request toggle, taken into clk through the two-flop synchronizer u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_spi_target/req_we", "u_core/u_spi_target/req_addr", "u_core/u_spi_target/req_wdata"]
reason = "holding registers, loaded at the SCK edge that toggles the request or earlier: req_we and req_addr at the end of the header (for a read, the edge of its first toggle), req_wdata and a write's address increment with the write's toggle, a read's address increment with its prefetch toggle. clk reads them only once the toggle has passed both flip-flops of u_req_sync, at least two clk periods after that edge, and the functional constraints bound every path from spi_sck to clk to one clk period (set_max_delay 8.333 -ignore_clock_latency, SPI target section), so they have settled by then. They do not change again for at least eight SCK periods. A bound of two clk periods or more would void this reason"

# clk into the SCK side
[[crossing]]
scheme = "other"
from = ["u_core/u_host_regs/rsp_rdata", "u_core/u_spi_target/cs_wait"]
reason = "read data settles during the dummy byte, 320 ns before SCK loads it, and during a data word before the next word boundary. The reset flag cs_wait is read on the SCK side only by taken, at the first SCK edge of a transfer. A reset in the middle of a transfer needs no sample of the flag: rst_n_core clears taken and the MISO register at once, the MISO register's data is gated by taken, so spi_miso stays low until spi_cs_n rises, and no request toggles for the rest of the transfer. The flag clears only while chip select is seen high, so the first SCK edge samples a steady flag unless spi_cs_n fell in the cycles before it clears, and then the transfer is taken whole or refused whole. A metastable taken has a full SCK period before it is first used. Paths from both are bounded to one clk period from clk to spi_sck (set_max_delay 8.333 -ignore_clock_latency)"

# The chip reset clears taken and the MISO register directly, so that
# spi_miso falls with rst_n in the middle of a read.
[[crossing]]
scheme = "other"
from = ["u_core/u_clock_reset/u_reset_sync/stage2_q"]
to = ["u_core/u_spi_target/taken", "u_core/u_spi_target/spi_miso"]
modes = ["func"]
reason = "the synchronized chip reset clears taken and the MISO register at once and releases them without an SCK synchronizer. At the release the data input of each equals its reset value 0: taken loads only at the first SCK edge of a transfer, from the reset flag, which stays set for at least four clk cycles after the release, and the MISO register's data includes taken. An SCK edge at the release therefore leaves both at 0. Recovery is bounded to one clk period from clk to spi_sck (set_max_delay 8.333 -ignore_clock_latency)"

# Supply feeds for the IR analysis: one point on the strap over each rail of
# the ten core supply pads (the flow's 3_pdn prints them as "pdn: feed"). They follow the die size, so they are written again whenever
# the outline moves.
[power]
sources.VDD = [
    ["TopMetal2", 1192.0, 2432.5], ["TopMetal2", 1306.0, 2432.5], ["TopMetal2", 640.0, 293.5],
    ["TopMetal2", 820.0, 293.5], ["TopMetal2", 2080.0, 293.5], ["TopMetal2", 2260.0, 293.5],
    ["TopMetal2", 2437.0, 1448.0], ["TopMetal2", 2432.5, 1587.0], ["TopMetal2", 293.5, 1271.0],
    ["TopMetal2", 289.0, 1436.0],
]
sources.VSS = [
    ["TopMetal1", 1202.0, 2412.5], ["TopMetal1", 1306.0, 2412.5], ["TopMetal1", 640.0, 313.5],
    ["TopMetal1", 824.0, 313.5], ["TopMetal1", 2080.0, 313.5], ["TopMetal1", 2260.0, 313.5],
    ["TopMetal2", 2417.0, 1474.7], ["TopMetal2", 2417.0, 1566.0], ["TopMetal2", 309.0, 1250.0],
    ["TopMetal2", 309.0, 1462.7],
]

# The extra rules of the kit's deck are left out, as a release of this size
# leaves them out; the main rules and density run in full.
[decks]
extra_rules = false

# The chip's layout holds pads and bond pads, so their LEFs join the kit's
# technology and cell views that a layout is read with.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Extra bench: runs beyond the twelve that the main bench may hold, on the
# main bench's environment. Long LE 2M packets at the symbol-rate offset
# limit and long 3-DH3 packets at the smallest signal catch no mutant that
# the main runs miss, and would add some 3.6 ms of simulated time to them.
# Four 3-DH5 packets at +50 ppm whose phase is flat around each symbol centre
# add another 4.5 ms.
[[extra_bench]]
top = "baltrum_xtb"
files = ["$src/tb/baltrum_bench_pkg.sv", "$src/tb/spi_bus.sv", "$src/tb/bench_pins.sv", "$src/tb/spi_host.sv",
         "$src/tb/air_packet.sv", "$src/tb/baltrum_reference.sv", "$src/tb/baltrum_modulator.sv",
         "$src/tb/baltrum_scoreboard.sv", "$src/tb/baltrum_env.sv", "$src/tb/baltrum_runs.sv",
         "$src/tb/baltrum_corner_runs.sv", "$src/tb/baltrum_pin_runs.sv", "$src/tb/baltrum_sync_runs.sv",
         "$src/tb/radio_model.sv", "$src/tb/rctl_monitor.sv", "$src/tb/core_frame_checker.sv",
         "$src/tb/baltrum_xtb.sv"]
plusargs = ["+test=gfsk_drift", "+test=dpsk_weak", "+test=dpsk_flat_centres"]
timescale = "1ns/1ps"

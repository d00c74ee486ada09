# The kit's extra DRC rules on the chip's GDS, which the whole sign-off leaves
# out as a release of this size does (baltrum.toml, [decks]). Only the drc
# check is run from this file (make extra-drc, over an hour); every other
# setting is that of baltrum.toml.
kind = "block"
kit = "ihp-sg13g2"
name = "baltrum_extra_drc"
design = "design.json"
patience = 3

[vars]
flow = "build/baltrum"
stage = "7_eco"

[files]
synth = "$flow/1_synth.v"
def = "$flow/$stage.def"
gds = "$flow/baltrum.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[timing.clock]]
name = "clk"
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rf_clk*"
period_ns = 41.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rctl_clk*"
period_ns = 83.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sck"
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "full scan: flops are swapped to muxed scan flops after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock-tree branch to another"

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[decks]
extra_rules = true

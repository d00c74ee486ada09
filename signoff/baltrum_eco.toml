# Sign-off of release 1.4, the ECO on the 1.3 routed database
include = "signoff/baltrum_eco.limits.toml"
design = "$eco/design.json"
# A flat chip of some 80,000 cells on a 2.7 mm die: every tool gets three
# times its usual time
patience = 3

[vars]
# The patched sources and the ECO's layout folder with its final stage. The
# 1.3 bench runs on the same RTL and layout with eco = build/eco13, whose copy
# of tb/ is unpatched.
eco = "build/eco"
flow = "build/eco/baltrum"
stage = "10_eco"

[files]
synth = "$flow/1_synth.v"
def = "$flow/$stage.def"
gds = "$flow/baltrum.gds"

# The ECO keeps power over the peak window at the slow corner within 5% of
# release 1.3's signed-off 20.07 mW: 34 flip-flops behind a closed gate and
# some 1,450 net added cells, against some 75,000, add well under 1%.
[[goal]]
figure = "power_mw"
max = 21.07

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
model = "$eco/tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "$eco/tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "$eco/tb/sram_models.sv"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_spi_target/req_toggle"]
reason = "request toggle, taken into clk through the two-flop synchronizer u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_spi_target/req_we", "u_core/u_spi_target/req_addr", "u_core/u_spi_target/req_wdata"]
reason = "holding registers, loaded at the SCK edge that toggles the request or earlier: req_we and req_addr at the end of the header (for a read, the edge of its first toggle), req_wdata and a write's address increment with the write's toggle, a read's address increment with its prefetch toggle. clk reads them only once the toggle has passed both flip-flops of u_req_sync, at least two clk periods after that edge, and the functional constraints bound every path from spi_sck to clk to one clk period (set_max_delay 8.333 -ignore_clock_latency, SPI target section), so they have settled by then. They do not change again for at least eight SCK periods. A bound of two clk periods or more would void this reason"

# clk into the SCK side. Release 1.4's RTL bears out no reason for the reset
# flag cs_wait, nor for the holding registers' reset release: both stand in
# signoff/pending.
[[crossing]]
scheme = "other"
from = ["u_core/u_host_regs/rsp_rdata"]
reason = "read data settles during the dummy byte, 320 ns before SCK loads it, and during a data word before the next word boundary"

# Supply feeds for the IR analysis: one point on the strap over each rail of
# the ten core supply pads (the flow's 3_pdn prints them as "pdn: feed"). They follow the die size, so they are written again whenever
# the outline moves.
[power]
sources.VDD = [
    ["TopMetal2", 1192.0, 2432.5], ["TopMetal2", 1306.0, 2432.5], ["TopMetal2", 640.0, 293.5],
    ["TopMetal2", 820.0, 293.5], ["TopMetal2", 2080.0, 293.5], ["TopMetal2", 2260.0, 293.5],
    ["TopMetal2", 2437.0, 1448.0], ["TopMetal2", 2432.5, 1586.0], ["TopMetal2", 293.5, 1270.0],
    ["TopMetal2", 289.0, 1436.0],
]
sources.VSS = [
    ["TopMetal1", 1201.0, 2412.5], ["TopMetal1", 1306.0, 2412.5], ["TopMetal1", 640.0, 313.5],
    ["TopMetal1", 823.0, 313.5], ["TopMetal1", 2080.0, 313.5], ["TopMetal1", 2260.0, 313.5],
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
[[extra_bench]]
top = "baltrum_xtb"
files = ["$eco/tb/baltrum_bench_pkg.sv", "$eco/tb/spi_bus.sv", "$eco/tb/bench_pins.sv", "$eco/tb/spi_host.sv",
         "$eco/tb/air_packet.sv", "$eco/tb/baltrum_reference.sv", "$eco/tb/baltrum_modulator.sv",
         "$eco/tb/baltrum_scoreboard.sv", "$eco/tb/baltrum_env.sv", "$eco/tb/baltrum_runs.sv", "$eco/tb/baltrum_corner_runs.sv",
         "$eco/tb/radio_model.sv", "$eco/tb/rctl_monitor.sv", "$eco/tb/core_frame_checker.sv",
         "$eco/tb/baltrum_xtb.sv"]
plusargs = ["+test=gfsk_drift", "+test=dpsk_weak"]
timescale = "1ns/1ps"

# The ECO (release 1.4) against the routed database of release 1.3. Kept:
# ports, pin shapes and order, outline, every start cell's place, and the
# clock tree. The logic and netlist items are not kept: the functional change
# rewrites them on purpose, and equivalence with the patched synthesis
# (files.synth) judges the logic instead. So copied cones (eco14_cell_*),
# repair buffers, antenna diodes, fillers, the moved endpoint pins, the
# boundary nets, the stitched chain end and the new flops' reset and scan
# enable pins make no difference that these items show, and an except entry
# for them would match nothing, which the check fails. What they do show:
[frozen]
start = "build/baltrum/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.4 is a functional ECO on the routed database of release 1.3: new host registers SYNC_LE and SYNC_CLASSIC and the correlator thresholds from them"
except = [
    # clock_tree, added: the 34 new flip-flops of SYNC_LE and SYNC_CLASSIC
    # (scan twins of the synthesized registers, under their synthesized names),
    # on leaves of the access gate's tree
    "u_core.u_host_regs.sync_le[*]$_DFFE_PN*",
    "u_core.u_host_regs.sync_classic[*]$_DFFE_PN*",
    # clock_tree, added: one new leaf inverter beside clkbuf_leaf_6__000376_,
    # since the gate's leaves hold only 32 more pins within the fanout limit of 8
    "eco14_clkbuf_leaf_*",
    # placement, removed: the 1,596 gates swept because they drove nothing once
    # the changed endpoints took the copied cones (old cone logic, and the 1.3
    # repair buffers on it); listed by name from build/eco/baltrum/10_eco.swept
    "_062513_", "_063097_", "_063098_", "_063099_", "_063100_", "_063104_", "_063106_", "_063107_",
    "_063108_", "_063109_", "_063110_", "_063324_", "_063325_", "_063326_", "_063327_", "_063329_",
    "_063330_", "_063331_", "_063332_", "_063333_", "_063334_", "_063335_", "_063336_", "_063337_",
    "_063338_", "_063339_", "_063340_", "_063341_", "_063342_", "_063343_", "_063344_", "_063345_",
    "_063346_", "_063347_", "_063348_", "_063349_", "_063350_", "_063351_", "_063352_", "_063353_",
    "_063354_", "_063355_", "_063356_", "_063357_", "_063358_", "_063359_", "_063360_", "_063361_",
    "_063362_", "_063363_", "_063364_", "_063365_", "_063366_", "_063367_", "_063368_", "_063369_",
    "_063370_", "_063371_", "_063372_", "_063373_", "_063374_", "_063375_", "_063376_", "_063377_",
    "_063378_", "_063379_", "_063380_", "_063749_", "_063750_", "_063751_", "_063752_", "_063753_",
    "_063754_", "_063755_", "_063756_", "_063757_", "_063758_", "_063924_", "_063989_", "_064003_",
    "_064025_", "_066803_", "_067453_", "_068020_", "_068409_", "_068659_", "_068928_", "_069103_",
    "_069105_", "_069107_", "_069108_", "_069111_", "_069239_", "_069240_", "_069241_", "_069242_",
    "_069243_", "_069244_", "_069245_", "_069246_", "_069247_", "_069525_", "_069526_", "_069527_",
    "_069528_", "_069529_", "_069530_", "_069543_", "_069677_", "_070373_", "_070374_", "_070375_",
    "_070376_", "_070481_", "_070569_", "_071465_", "_071466_", "_071467_", "_071468_", "_071469_",
    "_071470_", "_071471_", "_071529_", "_071530_", "_071531_", "_071532_", "_071581_", "_071582_",
    "_071583_", "_071584_", "_071586_", "_071587_", "_071588_", "_071589_", "_071590_", "_071591_",
    "_071592_", "_071593_", "_071594_", "_071658_", "_071659_", "_071660_", "_071661_", "_071662_",
    "_071663_", "_071664_", "_071665_", "_071666_", "_071667_", "_071668_", "_071669_", "_071670_",
    "_071671_", "_071672_", "_071673_", "_071674_", "_071675_", "_071676_", "_071677_", "_071678_",
    "_071679_", "_071823_", "_071832_", "_073939_", "_073989_", "_074108_", "_074185_", "_074397_",
    "_074398_", "_074399_", "_074400_", "_074401_", "_074402_", "_074403_", "_074404_", "_074405_",
    "_074406_", "_074407_", "_074408_", "_074409_", "_074410_", "_074411_", "_075205_", "_075206_",
    "_075207_", "_075644_", "_075768_", "_080558_", "_080641_", "_080642_", "_081537_", "_081793_",
    "_081794_", "_081795_", "_081796_", "_081797_", "_081798_", "_081799_", "_081800_", "_081801_",
    "_081802_", "_082158_", "_082159_", "_082160_", "_082161_", "_082162_", "_082163_", "_082164_",
    "_082165_", "_082166_", "_082167_", "_082168_", "_082169_", "_082170_", "_082171_", "_082172_",
    "_082173_", "_082174_", "_082175_", "_082348_", "_082349_", "_082350_", "_082351_", "_082352_",
    "_082353_", "_082354_", "_082355_", "_082356_", "_082357_", "_082358_", "_082359_", "_082360_",
    "_082361_", "_082872_", "_083701_", "_083702_", "_083703_", "_083704_", "_083705_", "_083706_",
    "_083707_", "_083708_", "_083709_", "_083710_", "_083711_", "_083712_", "_083713_", "_083714_",
    "_083774_", "_083775_", "_083776_", "_083784_", "_083788_", "_084200_", "_085747_", "_085749_",
    "_086084_", "_086085_", "_086086_", "_086087_", "_086845_", "_086846_", "_086847_", "_086848_",
    "_086849_", "_086850_", "_086955_", "_086983_", "_086984_", "_086985_", "_086986_", "_086987_",
    "_086988_", "_086989_", "_086990_", "_087045_", "_087298_", "_087299_", "_090794_", "_090798_",
    "_090799_", "_090803_", "_090811_", "_090812_", "_090813_", "_090814_", "_090815_", "_090820_",
    "_090844_", "_091335_", "_091336_", "_091337_", "_091338_", "_092111_", "_092147_", "_092148_",
    "_092149_", "_092644_", "_092690_", "_092961_", "_092969_", "_092977_", "_092978_", "_092979_",
    "_092980_", "_092981_", "_092984_", "_093107_", "_093108_", "_093109_", "_093110_", "_093111_",
    "_093112_", "_093113_", "_093114_", "_093115_", "_093116_", "_093672_", "_093728_", "_093734_",
    "_093800_", "_093801_", "_093802_", "_093803_", "_093804_", "_093805_", "_093806_", "_093807_",
    "_093808_", "_093809_", "_093810_", "_093811_", "_093812_", "_093813_", "_093814_", "_093815_",
    "_093816_", "_093817_", "_093818_", "_093829_", "_093842_", "_093843_", "_093844_", "_093845_",
    "_093846_", "_093847_", "_093848_", "_093849_", "_093850_", "_093851_", "_093852_", "_093853_",
    "_093854_", "_093855_", "_094043_", "_094044_", "_094045_", "_094051_", "_094052_", "_094053_",
    "_094054_", "_094057_", "_094058_", "_094059_", "_095300_", "_095851_", "_095852_", "_095853_",
    "_095854_", "_095855_", "_095856_", "_095857_", "_095858_", "_095859_", "_095860_", "_095861_",
    "_095862_", "_095863_", "_095864_", "_095865_", "_095866_", "_095867_", "_095868_", "_095869_",
    "_095870_", "_095871_", "_095872_", "_096035_", "_096046_", "_096047_", "_096048_", "_096049_",
    "_096054_", "_096175_", "_096176_", "_096393_", "_096394_", "_096508_", "_096511_", "_096512_",
    "_096526_", "_096528_", "_096529_", "_096530_", "_096531_", "_096532_", "_096600_", "_096601_",
    "_096602_", "_096603_", "_096604_", "_096605_", "_099452_", "_099514_", "_099515_", "_099519_",
    "_099525_", "_099526_", "_099527_", "_099528_", "_099529_", "_099530_", "_099531_", "_099532_",
    "_099533_", "_099534_", "_099535_", "_099536_", "_099537_", "_099538_", "_099539_", "_099540_",
    "_099541_", "_099542_", "_099543_", "_099544_", "_099545_", "_099546_", "_099547_", "_099548_",
    "_099549_", "_099550_", "_099551_", "_099552_", "_099553_", "_099554_", "_099555_", "_099556_",
    "_099557_", "_099558_", "_099559_", "_099560_", "_099561_", "_099562_", "_099563_", "_099564_",
    "_099565_", "_099566_", "_099567_", "_099568_", "_099569_", "_099570_", "_099571_", "_099572_",
    "_099573_", "_099574_", "_099575_", "_099576_", "_099577_", "_099578_", "_099579_", "_099580_",
    "_099581_", "_099582_", "_099583_", "_099584_", "_099585_", "_099586_", "_099587_", "_099588_",
    "_099589_", "_099590_", "_099591_", "_099592_", "_099593_", "_099594_", "_099595_", "_099596_",
    "_099597_", "_099598_", "_099599_", "_099600_", "_099601_", "_099602_", "_099603_", "_099611_",
    "_099894_", "_099929_", "_099930_", "_100661_", "_100662_", "_100663_", "_100664_", "_100665_",
    "_100994_", "_100995_", "_100996_", "_100997_", "_100998_", "_100999_", "_101449_", "_101451_",
    "_101460_", "_101467_", "_101468_", "_101478_", "_101481_", "_101483_", "_101485_", "_101486_",
    "_101487_", "_101488_", "_101489_", "_101490_", "_101491_", "_101492_", "_101493_", "_101494_",
    "_101495_", "_101496_", "_101497_", "_101498_", "_101499_", "_101500_", "_101501_", "_101502_",
    "_101503_", "_101504_", "_101505_", "_101506_", "_101507_", "_101519_", "_101520_", "_101521_",
    "_101522_", "_101523_", "_101524_", "_101525_", "_101526_", "_101527_", "_101545_", "_101546_",
    "_101547_", "_101552_", "_101553_", "_101554_", "_101555_", "_101556_", "_101560_", "_101561_",
    "_101562_", "_101563_", "_101564_", "_101565_", "_101566_", "_101567_", "_101568_", "_101584_",
    "_101585_", "_101586_", "_101587_", "_101588_", "_101597_", "_101598_", "_101599_", "_101614_",
    "_101654_", "_101655_", "_101656_", "_101657_", "_101658_", "_101659_", "_101662_", "_101680_",
    "_101681_", "_101682_", "_101683_", "_101684_", "_101685_", "_101686_", "_101687_", "_101691_",
    "_101692_", "_101693_", "_101697_", "_101699_", "_101700_", "_101701_", "_101702_", "_101703_",
    "_101708_", "_101789_", "_101790_", "_101793_", "_101876_", "_101877_", "_101936_", "_101937_",
    "_102072_", "_102282_", "_102556_", "_102557_", "_102558_", "_102559_", "_102560_", "_102561_",
    "_102632_", "_102652_", "_102733_", "_102734_", "_102735_", "_102736_", "_102742_", "_102743_",
    "_102744_", "_102791_", "_102792_", "_102849_", "_102850_", "_102851_", "_102852_", "_102853_",
    "_102860_", "_102861_", "_102862_", "_102886_", "_102887_", "_102888_", "_102889_", "_102890_",
    "_102891_", "_102892_", "_102893_", "_102894_", "_102895_", "_102896_", "_102897_", "_102898_",
    "_102899_", "_102900_", "_102901_", "_102902_", "_102903_", "_102904_", "_102905_", "_102910_",
    "_102911_", "_102912_", "_102913_", "_102914_", "_102915_", "_102988_", "_102989_", "_102996_",
    "_102997_", "_103082_", "_103402_", "_103403_", "_103404_", "_103452_", "_103453_", "_104555_",
    "_104870_", "_104880_", "_105026_", "_105027_", "_105028_", "_105029_", "_105030_", "_105031_",
    "_105032_", "_105033_", "_105034_", "_105035_", "_105036_", "_105038_", "_105039_", "_105040_",
    "_105041_", "_105042_", "_105043_", "_105044_", "_105045_", "_105046_", "_105047_", "_105048_",
    "_105049_", "_105050_", "_105051_", "_105052_", "_105053_", "_105054_", "_105055_", "_105056_",
    "_105057_", "_105058_", "_105059_", "_105060_", "_105061_", "_105062_", "_105063_", "_105064_",
    "_105067_", "_105068_", "_105069_", "_105070_", "_105071_", "_105072_", "_105073_", "_105074_",
    "_105075_", "_105076_", "_105077_", "_105078_", "_105079_", "_105080_", "_105081_", "_105093_",
    "_105099_", "_105106_", "_105231_", "_105232_", "_105238_", "_105239_", "_105241_", "_105242_",
    "_105245_", "_105246_", "_105247_", "_105248_", "_105249_", "_105250_", "_105251_", "_105252_",
    "_105253_", "_105254_", "_105255_", "_105256_", "_105257_", "_105258_", "_105259_", "_105260_",
    "_105261_", "_105262_", "_105263_", "_105264_", "_105265_", "_105266_", "_105267_", "_105268_",
    "_105269_", "_105270_", "_105271_", "_105272_", "_105273_", "_105274_", "_105275_", "_105276_",
    "_105277_", "_105278_", "_105279_", "_105280_", "_105281_", "_105282_", "_105283_", "_105284_",
    "_105285_", "_105286_", "_105287_", "_105288_", "_105290_", "_105291_", "_105295_", "_105296_",
    "_105309_", "_105310_", "_105360_", "_105392_", "_105393_", "_105394_", "_106608_", "_106609_",
    "_106610_", "_106611_", "_106675_", "_106676_", "_106677_", "_106678_", "_106679_", "_106789_",
    "_107119_", "_107120_", "_107121_", "_107127_", "_107128_", "_107165_", "_107360_", "_107428_",
    "_107717_", "_107878_", "_107879_", "_107880_", "_107881_", "_107917_", "_108119_", "_108120_",
    "_108136_", "_108137_", "_108138_", "_108185_", "_108186_", "_108187_", "_108188_", "_108295_",
    "_108296_", "_108597_", "_108607_", "_109200_", "_109868_", "_109994_", "_110172_", "_110199_",
    "_110233_", "_110234_", "_110236_", "_110238_", "_110239_", "_110561_", "_110562_", "_110563_",
    "_110564_", "_110565_", "_110566_", "_110567_", "_110568_", "_110569_", "_110570_", "_110571_",
    "_110577_", "_110830_", "_110834_", "_110835_", "_110836_", "_110837_", "_110838_", "_110843_",
    "_110846_", "_110848_", "_110850_", "_110852_", "_110855_", "_110856_", "_110857_", "_110862_",
    "_110889_", "_110908_", "_110909_", "_110910_", "_110919_", "_110920_", "_110921_", "_110922_",
    "_110923_", "_110924_", "_110925_", "_110926_", "_110927_", "_110934_", "_110940_", "_110941_",
    "_110942_", "_110948_", "_110953_", "_110954_", "_111395_", "_111400_", "_111401_", "_111402_",
    "_111403_", "_111405_", "_111412_", "_111433_", "_111434_", "_111436_", "_111443_", "_111445_",
    "_111465_", "_111466_", "_111535_", "_112135_", "_112694_", "_112699_", "_112700_", "_112714_",
    "_113198_", "_113298_", "_114048_", "_114874_", "_114920_", "_114921_", "_114922_", "_114923_",
    "_114924_", "_114962_", "_115043_", "_115044_", "_115045_", "_115046_", "_115047_", "_115049_",
    "_115092_", "_115199_", "_115200_", "_115201_", "_115202_", "_115203_", "_115204_", "_115205_",
    "_115207_", "_115212_", "_115213_", "_115221_", "_115222_", "_115224_", "_115300_", "_115301_",
    "_115342_", "_115350_", "_115351_", "_115378_", "_115420_", "_115852_", "_115853_", "_115854_",
    "_115876_", "_115877_", "_115886_", "_115887_", "_115905_", "_115906_", "_115907_", "_115908_",
    "_116625_", "_116626_", "_116638_", "_116650_", "_116651_", "_116652_", "_116653_", "_116654_",
    "_116655_", "_116656_", "_116657_", "_116666_", "_116682_", "_116704_", "_116705_", "_116761_",
    "_116764_", "_116765_", "_116769_", "_116778_", "_116779_", "_116780_", "_116781_", "_116782_",
    "_116783_", "_116785_", "_116786_", "_116787_", "_116788_", "_116789_", "_116790_", "_116791_",
    "_116793_", "_116794_", "_116795_", "_116797_", "_116798_", "_116799_", "_116800_", "_116813_",
    "_116903_", "_118598_", "_118599_", "_118600_", "_118601_", "_118620_", "_118621_", "_118700_",
    "_118704_", "_118705_", "_118706_", "_118707_", "_118708_", "_118709_", "_118710_", "_118711_",
    "_118746_", "_118747_", "_118787_", "_118788_", "_118789_", "_118790_", "_118791_", "_118792_",
    "_118793_", "_118794_", "_118795_", "_118796_", "_118797_", "_118798_", "_118799_", "_118801_",
    "_118802_", "_118803_", "_118804_", "_118805_", "_118806_", "_118807_", "_118808_", "_118809_",
    "_118810_", "_118811_", "_118812_", "_118813_", "_118814_", "_118815_", "_118816_", "_118817_",
    "_118818_", "_118835_", "_118836_", "_118837_", "_118840_", "_118841_", "_118842_", "_118843_",
    "_118844_", "_118851_", "_118852_", "_118917_", "_118935_", "_118939_", "_118940_", "_118941_",
    "_118961_", "_118971_", "_118972_", "_118974_", "_118975_", "_118976_", "_118977_", "_118978_",
    "_118979_", "_118982_", "_118983_", "_118984_", "_118985_", "_118986_", "_118987_", "_118988_",
    "_118989_", "_118990_", "_118991_", "_118992_", "_118993_", "_118994_", "_119013_", "_119015_",
    "_119023_", "_119037_", "_119038_", "_119039_", "_119040_", "_119042_", "_119043_", "_119044_",
    "_119045_", "_119046_", "_119047_", "_119049_", "_119050_", "_119051_", "_119052_", "_119053_",
    "_119054_", "_119055_", "_119058_", "_119066_", "_119068_", "_119071_", "_119074_", "_119077_",
    "_119078_", "_119079_", "_119082_", "_119083_", "_119089_", "_119090_", "_119091_", "_119094_",
    "_119096_", "_119099_", "_119100_", "_119101_", "_119102_", "_119103_", "_119104_", "_119105_",
    "_119106_", "_119107_", "_119108_", "_119109_", "_119110_", "_119111_", "_119112_", "_119113_",
    "_119114_", "_119115_", "_119116_", "_119117_", "_119118_", "_119119_", "_119120_", "_119121_",
    "_119122_", "_119123_", "_119124_", "_119125_", "_119126_", "_119127_", "_119128_", "_119129_",
    "_119130_", "_119155_", "_119156_", "_119157_", "_119158_", "_119159_", "_119160_", "_119161_",
    "_119162_", "_119163_", "_119164_", "_119165_", "_119166_", "_119167_", "_119168_", "_119169_",
    "_119170_", "_119171_", "_119172_", "_119173_", "_119174_", "_119175_", "_119177_", "_119178_",
    "_119179_", "_119180_", "_119181_", "_119182_", "_119184_", "_119185_", "_119186_", "_119187_",
    "_119191_", "_119192_", "_119193_", "_119194_", "_119195_", "_119196_", "_119197_", "_119198_",
    "_119199_", "_119200_", "_119201_", "_119202_", "_119203_", "_119204_", "_119205_", "_119206_",
    "_119207_", "_119208_", "_119209_", "_119210_", "_119211_", "_119212_", "_119213_", "_119214_",
    "_119215_", "_119216_", "_119217_", "_119218_", "_119219_", "_119220_", "_119221_", "_119222_",
    "_119223_", "_119224_", "_119225_", "_119226_", "_119227_", "_119228_", "_119229_", "_119230_",
    "_119231_", "_119232_", "_119233_", "_119234_", "_119235_", "_119236_", "_119237_", "_119238_",
    "_119239_", "_119240_", "_119241_", "_119242_", "_119243_", "_119244_", "_119245_", "_119246_",
    "_119247_", "_119248_", "_119249_", "_119250_", "_119251_", "_119252_", "_119253_", "_119254_",
    "_119255_", "_119256_", "_119257_", "_119258_", "_119259_", "_119260_", "_119261_", "_119262_",
    "_119263_", "_119264_", "_119265_", "_119266_", "_119267_", "_119268_", "_119277_", "_119278_",
    "_119280_", "_119283_", "_119284_", "_119285_", "_119286_", "_119287_", "_119290_", "_119361_",
    "_119362_", "_119364_", "_119365_", "_119366_", "_119367_", "_119378_", "_119379_", "_119383_",
    "_119385_", "_119386_", "_119387_", "_119388_", "_119389_", "_119390_", "_119391_", "_119392_",
    "_119393_", "_119396_", "_119403_", "_119404_", "_119405_", "_119406_", "_119407_", "_119408_",
    "_119409_", "_119410_", "_119411_", "_119412_", "_119413_", "_119414_", "_119415_", "_119416_",
    "_119417_", "_119418_", "_119419_", "_119420_", "_119421_", "_119422_", "_119423_", "_119424_",
    "_119425_", "_119426_", "_119427_", "_119428_", "_119429_", "_119430_", "_119431_", "_119432_",
    "_119433_", "_119434_", "_119435_", "_119436_", "_119437_", "_119438_", "_119439_", "_119440_",
    "_119441_", "_119442_", "_119443_", "_119444_", "_119445_", "_119446_", "_119447_", "_119448_",
    "_119449_", "_119450_", "_119451_", "_119452_", "_119453_", "_119454_", "_119455_", "_119456_",
    "_119457_", "_119458_", "_119807_", "_119808_", "_119937_", "_119938_", "_119947_", "_119948_",
    "_119949_", "_119950_", "_119951_", "_119952_", "_119953_", "_119954_", "_119960_", "_119961_",
    "_119962_", "_119963_", "_119964_", "_119965_", "_119966_", "_119967_", "_119968_", "_119969_",
    "_119970_", "_119971_", "_119972_", "_119973_", "_119974_", "_119975_", "_119976_", "_119977_",
    "_119978_", "_119979_", "_119980_", "_120019_", "_120020_", "_120021_", "_120022_", "_120023_",
    "_120024_", "_120025_", "_120026_", "_120027_", "_120028_", "_120029_", "_120030_", "_120031_",
    "_120032_", "_120033_", "_120034_", "_120035_", "_120036_", "_120037_", "_120038_", "_120039_",
    "_120040_", "_120041_", "_120042_", "_120043_", "_120044_", "_120045_", "_120046_", "_120047_",
    "_120048_", "_120049_", "_120139_", "_120140_", "_120141_", "_120143_", "_120148_", "_120149_",
    "_120150_", "_120151_", "_120152_", "_120153_", "_120166_", "_120167_", "_120168_", "_120169_",
    "_120170_", "_120171_", "_120172_", "_120173_", "_120174_", "_120175_", "_120176_", "_120177_",
    "_120178_", "_120181_", "_120182_", "_120183_", "_120184_", "_120185_", "_120186_", "_120249_",
    "_120250_", "_120251_", "_120252_", "_120253_", "_120254_", "_120255_", "_120256_", "_120258_",
    "_120263_", "_120264_", "_120265_", "_120266_", "_120268_", "_120270_", "_120272_", "_120273_",
    "_120274_", "_120335_", "_120336_", "_120337_", "_120338_", "_120339_", "_120340_", "_120341_",
    "_120343_", "_120344_", "_120347_", "_120369_", "_120370_", "_120572_", "_120573_", "_120574_",
    "_120575_", "_120576_", "_120577_", "_120578_", "_120579_", "_120580_", "_120581_", "_120582_",
    "_120583_", "_120584_", "_120585_", "_120586_", "_120587_", "_120588_", "_120589_", "_120590_",
    "_120591_", "_120592_", "_120593_", "_120594_", "_120595_", "_120596_", "_120597_", "_120598_",
    "_120599_", "_120600_", "_120601_", "_120619_", "_120635_", "_120643_", "_120669_", "_120670_",
    "_120675_", "_120676_", "_120677_", "_120678_", "_120679_", "_120680_", "_120681_", "_120682_",
    "_120694_", "fanout13863", "load_slew13267", "load_slew13272", "max_cap13264", "max_cap13265", "max_cap13266", "max_cap13268",
    "max_cap13269", "max_cap13270", "rebuffer11897", "rebuffer11985", "rebuffer12504", "rebuffer12600", "rebuffer12617", "rebuffer12618",
    "rebuffer12792", "rebuffer13880", "rebuffer13888", "rebuffer14177", "rebuffer14281", "rebuffer14338", "rebuffer14365", "rebuffer14424",
    "rebuffer14473", "rebuffer14475", "rebuffer14476", "rebuffer3094", "rebuffer3096", "rebuffer3100", "rebuffer3207", "rebuffer3216",
    "rebuffer3229", "rebuffer3234", "rebuffer3250", "rebuffer5573", "rebuffer5943", "rebuffer6632", "rebuffer7282", "rebuffer7283",
    "rebuffer7286", "rebuffer7380", "rebuffer7398", "rebuffer7437", "rebuffer7507", "rebuffer7508", "rebuffer7537", "rebuffer7538",
    "rebuffer7563", "rebuffer7567", "rebuffer7568", "rebuffer7709", "rebuffer7710", "rebuffer7785", "rebuffer8223", "rebuffer8239",
    "rebuffer8511", "rebuffer8624", "rebuffer8625", "rebuffer8627", "rebuffer8630", "rebuffer8631", "rebuffer8632", "rebuffer8634",
    "rebuffer8636", "rebuffer8637", "rebuffer8638", "rebuffer8639", "rebuffer8642", "rebuffer8643", "rebuffer8644", "rebuffer8645",
    "rebuffer8646", "rebuffer8647", "rebuffer8648", "rebuffer8649", "rebuffer8650", "rebuffer8651", "rebuffer8652", "rebuffer8655",
    "rebuffer8660", "rebuffer8661", "rebuffer8662", "rebuffer8663", "rebuffer8664", "rebuffer8665", "rebuffer8666", "remap14870",
    "remap14871", "remap14899", "remap14900", "remap14901",
]

# Figures of the frozen check, from the measured run of the ECO on the 1.3
# database (3,046 cells added, 1,596 removed, 0 moved, 7,291 nets rerouted
# in the frozen check of the first ECO run) with a margin of 10%, rounded up to the next 100 (removed: the
# next 10): room for a rerun whose repair or antenna step adds a little more,
# while a cone copied twice or a sweep gone wrong would exceed them. No start
# cell may move.
[[goal]]
figure = "cells_added"
max = 3400

[[goal]]
figure = "cells_removed"
max = 1760

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8100

# Baltrum-MLR

Baltrum-MLR is a four-radio Bluetooth receiver baseband, the whole chip of an automotive cabin audio hub. Four external 2.4 GHz radios deliver 6-bit I/Q samples at 12 MS/s, and the chip demodulates them in four parallel lanes (GFSK, pi/4-DQPSK and 8DPSK), checks HEC and CRC, stores each packet in its radio's packet buffer and hands it to a host over an SPI target port. A slot scheduler moves up to 32 LE Audio and Classic EDR links across the radios from slot to slot, and a channel-quality unit keeps per-link channel statistics, rebuilds the adaptive hop maps and retunes the radios over a serial control bus. It is built in IHP SG13G2 at a 120 MHz core clock, with about 74,000 standard cells and seven SRAMs in a 58-pad ring on a die 2,726 um square.

<img src="runs/layout.png" width="360" alt="the routed chip with its pad ring and seal ring">

**Release 1.0 is commit 1fab253**, whose RTL, constraints, flow and checks are those of this checkout; later commits change only the README, runs/ and doc/. Every figure below comes from one `make signoff THREADS=8 SIGNOFF_ARGS=--record` of that commit from a clean checkout (record 15: runs/15_release.rst, runs/signoff.csv, runs/signoff_excerpt.txt), which also ran our own checks and built the hand-off items. The layout picture is that build's GDS.

**RTL freeze** was declared at 93de003 with the core outline frozen at 1,961.76 x 1,961.82 um and the die at 2,726 um square (doc/plan.rst, Frozen outline). Two RTL changes have been made since, each after a failing bench run (below).

**Status: not signed off.** The run ends in `SIGNOFF OPEN`. 28 checks pass, among them timing in every mode and corner, DRC, LVS, power, IR drop, gate-level simulation, coverage and the rtl check. The one open check is mutants over all modules, which is on the pending list. `signoff run signoff/baltrum.toml --release` on the same build ends in `SIGNOFF FAIL` on the mutant check alone, since a release takes no pending row and counts the main bench only (below). Only `SIGNOFF PASS` counts as signed off.

## Targets against measured results

| target (specification) | limit | measured, record 15 | by |
|---|---|---|---|
| setup, 8.333 ns at the slow corner, 5% OCV, 250 ps uncertainty | >= 0 | +0.788 ns (func, slow) | sign-off slack |
| hold, every mode, slow and fast corners | >= 0 | +0.095 ns (shift and capture, fast); func +0.116 ns (fast) | sign-off slack |
| throughput | 10 cycles a sample per lane, none dropped | cycles_per_sample 10, samples_dropped 0 | sign-off bench, workload run |
| clock insertion from the pad | <= 3.5 ns | 2.052 ns | own check |
| clock skew over registers and SRAM clock pins | <= 0.6 ns | 0.217 ns | own check |
| clock trunk from the pad to the first branch buffers | >= 2 x minimum width | pass | own check |
| power over the peak window | reported | 65.06 mW at the slow corner (clock tree 17.62, registers 40.41, pads 5.27) | sign-off power |
| power over the whole workload against the peak window (R9) | compared | 61.54 mW, 0.946 of the window | sign-off power without the window, on the same build |
| static IR drop at 1.25 x peak power | <= 2% | 0.330% on VDD, 0.279% on VSS (0.264% and 0.223% at peak) | hand-off report from sign-off's ir check |
| supply EM at 1.25 x peak current | <= 60% of the LEF DC limit | 0.300 of the limit on rings, straps, rails and vias, 0.494 inside standard-cell pins | hand-off report |
| every SRAM read path at the slow corner (R13) | >= 0 | +0.788 ns worst (packet buffer 1) | own report |
| spi_cs_n recovery and removal at the slow corner (R2) | >= 0 | recovery +6.138 ns, removal +3.872 ns | own report |
| utilization that sets the core | 53% | 52.99% of the frozen netlist; 54.06% placed with tree and repair | own check |
| die area (frozen outline) | <= 7,431,076 um2 | 7,431,076 um2 (2,726 um square) | sign-off goal |
| size | 64,000 planned, at most 1.5 times | 70,385 cells without buffers and ties (73,896 synthesized), 85,821 placed, 14,458 registers | sign-off size |
| DRC on the filled GDS | clean | 0 | sign-off drc |
| LVS | clean | 26 of 26 | sign-off lvs |
| antenna, routed nets | clean | pass | sign-off antenna |
| antenna at the pads (not checked by sign-off) | 200, or 20,000 with a pad diode | 78.8 on c2p nets, 9,333 on input bond pads | own check |
| bench on the synthesized and final netlists | every run from every start | 24 of 24 | sign-off gatesim |
| BIST on the final netlist, with the layout's delays | every macro flagged alone, 5,131 cycles | 4 of 4 runs at zero delay, slow and fast corners; 5,131 cycles | make bist-netlist-sim |
| coverage | 90% of lines and branches | 98.9% lines, 97.7% branches (main bench alone 98.8% and 97.6%) | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | 23 of 30 (open), 14 of 20 (met) | sign-off mutants |

## What is closed and what is open

Closed:
- The interface specification (doc/interface.rst), the plan with its unit sections, frozen outline and size by unit (doc/plan.rst), the pinout (doc/pinout.rst), the integration notes (doc/integration.rst) and the design review table (doc/design_review.rst).
- The RTL, frozen at 93de003 with two changes since, each after a failing bench run: 90de2d1 (a sync reported at a swap) and 2161f08 (the LE access-address weight, 64 to 54, after clean LE 2M packets at h = 0.45 were missed).
- The testbench and reference model, written from the specification: twelve runs in the main bench, passing at seeds 1 to 12, and three extra benches for BIST against faulty memories, BIST beside radio traffic and slot swaps at every frame phase.
- Constraints for func, shift and capture, and the flow from synthesis to a filled, sealed GDS with an ECO stage, all driven by make.
- The whole sign-off of the release from a clean checkout, record 15: every check but the mutant bar over all modules passes.
- Our own checks (reset X, supply EM, clock insertion and skew, trunk width, utilization, scan shift, review paths, antenna at the pads), each seen to fail on a bad input, all passing on the release layout in the same run.
- The hand-off items, built by the same run: views, IR and EM reports at 1.25 times peak, pinout, and BIST on the final netlist with the layout's delays.

The release run: `signoff run signoff/baltrum.toml --release` on the build of record 15 ended in `SIGNOFF FAIL` (84 minutes): 29 checks passed, the record check among them (every figure within 2% of runs/signoff.csv), and the mutant check failed. A release counts the main bench alone and takes no pending row, so both bars fail there: 21 of 30 (26 needed) and 12 of 20 (14 needed). Release 1.0 is therefore handed off not signed off, with the mutant check as its one open item.

Open, in signoff/pending:
- Mutants over all modules: 23 of 30 caught against 26. Three attempts at better tests (a BIST fault bench, BIST beside traffic, a lane bench) caught mutants 28, 29, 96 and 108, and the control bar (14 of 20, 14 needed) is met. Of the seven survivors over all modules, six change no pin by our reading of the RTL and the seventh (`rf3_d[0]` stuck at 0) lies below the noise that the specification allows, so no bench reaches 26 on this draw (doc/verification.rst, Surviving mutants). None of these reasons was proved by a tool.

Left out by sign-off, as its notes say, and what stands in:
- Antenna at the pads: sign-off does not check the inputs of `sg13g2_IOPadOut16mA` and of the bond pads, for want of ANTENNAGATEAREA in their LEF. Our own `check-pad-antenna` bounds each of those nets against the gate area that the kit's I/O netlist gives (worst ratio 78.8 on the c2p nets against 200, and 9,333 on the input bond pads against 20,000 with the pads' own diodes, record 15).
- The kit's extra DRC rules (`decks.extra_rules = false`): not run by anyone.
- Glitch power: activity comes from a simulation without cell delays, so glitches are not in the power figure.
- The pads' own current in IR, and the I/O supplies IOVDD and IOVSS: not analysed.
- The rtl check rests 112 of 45,130 compare points (the access correlators' agreement sums) on 20,000 random cycles, not on a full proof. The flow's own equivalence check in CI covers the placed netlist.
- Spacing of the clock trunk's non-default rule: sign-off's routing check holds such nets to the LEF's spacing only.
- Also noted: the router's checker skips some LEF58_ENCLOSURE rules, crossings takes the listed schemes on trust, and exceptions inside one clock rest on the plan's proofs and the bench's assertions.

Known misses and weaknesses:
- The lane_demod unit bench keeps one listed miss, `le2m_late_mirror` at `CORR_PHASES` = 6 (not the chip's size), where no LE weight separates true and false windows. At the chip's size the weight of 54 sits 4 above the highest false window seen and 4 below the lowest true one, a thin margin (plan, lane section).
- In the simulator in four states, the lane_demod unit case `8dpsk_flat_up` fails with 18 symbol errors at both sizes; it passes in Verilator and has not been traced.
- The channel-quality unit rewrites a lane's stale tail entry after every statistics event. It is harmless while at most one event waits, which is all that any input can cause by our reading (mutant 95), but it would double-count a second waiting event.
- The scoreboard can pair a missed packet's descriptor with the next packet, which makes its diagnosis misleading though the verdict stands.
- The main bench's `bist` run changes `test_mode` with `clk` running, which the specification now rules out.
- The BIST fault bench fails from random start values in Verilator (seeds 2, 3, 4 and 8 of 1 to 8), because registers whose asynchronous reset sees no edge keep their start value; sign-off runs it from zeros and the simulator from X, where it passes.
- The hand-off timing model covers functional mode only, with single-cycle arcs where the constraints have exceptions (doc/integration.rst).
- The unit benches (`make unit-tests`) are not part of CI, and `make unit-tests` stops at the lane_demod listed miss.

## Hand-off

`make signoff` builds, after the sign-off run and on its output:
- the GDS with seal ring and fill (build/baltrum/baltrum.gds), whose picture is runs/layout.png;
- the views (`make views`, build/baltrum/views/ with MANIFEST.txt): GDS, abstract LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF at the three corners (sign-off's own) and SDC for func, shift and capture. doc/integration.rst says what each is, how it was made and what it leaves out;
- the IR and EM reports at 1.25 times peak (`make supply-reports`, build/reports/supply_ir_1p25.rst and supply_em_1p25.rst), scaled from sign-off's static analysis over the peak window;
- the pinout check (`make pinout-check`): doc/pinout.rst is generated by scripts/write_pinout.py from the routed DEF and must equal a fresh copy;
- BIST on the final netlist (`make bist-netlist-sim`) at zero delay and with the layout's delays at the slow and fast corners, with good and faulty memories.

Excerpts of each are in runs/15_release.rst.

## Using the repository

Tools: the `signoff` command (the project's sign-off), and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst lists with their versions and the step each runs, plus OpenROAD, OpenSTA, Verilator, Yosys and KLayout with the IHP SG13G2 kit in `$PDK_ROOT`.

- `make test` is the test command that CI runs: sign-off's lock, design, bench, coverage and mutant checks (with the three extra benches), the flow through global placement and scan stitching with its constraint checks, equivalence of that netlist with the RTL, sign-off's early checks, the floorplan, pinout and scan checks, the four-state reset and BIST fault simulations, and each own check failing on its bad input. It took 26 minutes on a clean clone of 1fab253.
- `make signoff` builds the layout from a clean checkout to GDS and runs the whole sign-off, our own checks and the hand-off items (about 2 hours on 8 threads). `make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv, and a later plain run is compared with it.
- `make size-report` checks doc/size_by_unit.rst against a synthesis that keeps the units whole.
- `make unit-tests` runs the units' own benches.

build/ holds every result and is never committed.

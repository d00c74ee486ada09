# Baltrum-MLR

Baltrum-MLR is a four-radio Bluetooth receiver baseband, the whole chip of an automotive cabin audio hub. Four external 2.4 GHz radios deliver 6-bit I/Q samples at 12 MS/s, and the chip demodulates them in four parallel lanes (GFSK, pi/4-DQPSK and 8DPSK), checks HEC and CRC, stores each packet in its radio's packet buffer and hands it to a host over an SPI target port. A slot scheduler moves up to 32 LE Audio and Classic EDR links across the radios from slot to slot, and a channel-quality unit keeps per-link channel statistics, rebuilds the adaptive hop maps and retunes the radios over a serial control bus. It is built in IHP SG13G2 at a 120 MHz core clock, with about 75,000 standard cells, 124 clock gates and seven SRAMs in a 58-pad ring on a die 2,726 um square.

<img src="runs/layout.png" width="360" alt="the routed chip with its pad ring and seal ring">

**Release 1.1 is commit 791fce7.** It adds clock gating to release 1.0 and keeps its function, pinout, frozen outline, floorplan and locked testbench. Its RTL, constraints, flow and checks are those of this checkout; later commits change only the README, runs/, doc/, the thread count that CI gives sign-off's function checks (Makefile, .ci/run) and the unit benches with their make target, which CI now runs (tests/unit, scripts/unit_tests.mk). Every 1.1 figure below comes from one `make signoff THREADS=8 SIGNOFF_ARGS=--record` of that commit from a clean checkout (record 18: runs/18_release_1p1.rst, runs/signoff.csv, runs/signoff_excerpt.txt), which also ran our own checks and built the hand-off items. The layout picture is that build's GDS.

**Release 1.0 is commit 1fab253** (record 15, runs/15_release.rst). It stays buildable: `git checkout 1fab253 && make signoff THREADS=8` builds it from a clean checkout with the flow, constraints and checks of that commit, and `make test` there is its CI. A fresh clone of 1fab253 was built to its GDS on this machine after 1.1's release run (`make gds THREADS=8`, 20 minutes, 73,921 cells and 14,458 registers from synthesis as in record 15), and sign-off's lock and design checks pass on it. Its figures stand in the 1.0 column below.

**Status: not signed off.** The release run ends in `SIGNOFF OPEN`: 28 checks pass, among them timing in every mode and corner, DRC, LVS, power, IR drop, gate-level simulation, coverage, equivalence and the rtl check. The one open check is mutants over all modules, which is on the pending list. `signoff run signoff/baltrum.toml --release` on the same build ended in `SIGNOFF FAIL` on the mutant check alone, as for 1.0, since a release takes no pending row and counts the main bench only (below). One of our own checks, the comparison of the flow's parasitics with sign-off's, fails on the release layout by 36 ps beyond its limit (below), so the release's make call exited 1. Only `SIGNOFF PASS` counts as signed off.

## Targets against measured results

| target (specification) | limit | release 1.0, record 15 | release 1.1, record 18 | by |
|---|---|---|---|---|
| setup, 8.333 ns at the slow corner, 5% OCV, 250 ps uncertainty | >= 0 | +0.788 ns (func, slow, SRAM read) | +0.548 ns (func, slow, reset recovery); +0.651 ns on setup proper | sign-off slack |
| hold, every mode, slow and fast corners | >= 0 | +0.095 ns (shift and capture, fast) | +0.083 ns (shift and capture, fast); func +0.108 ns (fast) | sign-off slack |
| clock-gate enables | >= 0 | (8 gates) | 124 gates, worst +1.352 ns setup (slow) and +0.317 ns hold (fast) | sign-off slack; figures read with sign-off's SPEF |
| throughput | 10 cycles a sample per lane, none dropped | cycles_per_sample 10, samples_dropped 0 | cycles_per_sample 10, samples_dropped 0 | sign-off bench, workload run |
| clock insertion from the pad | <= 3.5 ns | 2.052 ns | 2.235 ns | own check |
| clock skew over registers and SRAM clock pins, those behind gates included | <= 0.6 ns | 0.217 ns | 0.238 ns (13,775 of 14,391 sinks behind a gate) | own check |
| clock trunk from the pad to the first branch buffers | >= 2 x minimum width | pass | pass | own check |
| power over the peak window at the slow corner | 1.1 goal <= 52.0 mW | 65.06 mW (clock tree 17.62, registers 40.41, logic 1.76, pads and SRAMs 5.28) | **19.95 mW** (clock tree 5.59, registers 7.33, logic 1.76, pads and SRAMs 5.28) | sign-off power and goal |
| power over the whole workload against the peak window (R9) | compared | 61.54 mW, 0.946 of the window | 18.43 mW, 0.924 of the window | sign-off power without the window, same build |
| static IR drop at 1.25 x peak power | <= 2% | 0.330% on VDD, 0.279% on VSS | 0.098% on VDD, 0.083% on VSS | hand-off report from sign-off's ir check |
| IR drop at peak | <= 1.6% | 0.264% | 0.078% | sign-off ir |
| supply EM at 1.25 x peak current | <= 60% of the LEF DC limit | 0.300 on rings, straps, rails and vias, 0.494 in cell pins | 0.087 on rings, straps, rails and vias, 0.215 in cell pins | hand-off report |
| every SRAM read path at the slow corner (R13) | >= 0 | +0.788 ns (packet buffer 1) | +0.651 ns (packet buffer 2) | own report |
| spi_cs_n recovery and removal at the slow corner (R2) | >= 0 | +6.138 ns, +3.872 ns | +5.126 ns, +4.764 ns | own report |
| utilization that sets the core | 53% | 54.06% placed | 54.39% placed | own check |
| die area (frozen outline) | <= 7,431,076 um2 | 7,431,076 um2 | 7,431,076 um2 | sign-off goal |
| size | 64,000 planned, at most 1.5 times | 70,385 cells without buffers and ties (73,896 synthesized), 14,458 registers | 71,359 cells without buffers and ties (75,011 synthesized), 14,506 registers | sign-off size |
| DRC on the filled GDS | clean | 0 | 0 | sign-off drc |
| the kit's extra DRC rules | clean | 1,562 fill markers (found in 1.1's work, fixed in the fill) | 0 (pass) | sign-off drc with the extra rules, own output folder |
| LVS | clean | 26 of 26 | 26 of 26 | sign-off lvs |
| antenna at the pads (not checked by sign-off) | 200, or 20,000 with a pad diode | 78.8 on c2p nets, 9,333 on input bond pads | 79.9 on c2p nets, 9,333 on input bond pads | own check |
| bench on the synthesized and final netlists | every run from every start | 24 of 24 | 24 of 24 | sign-off gatesim |
| BIST on the final netlist, with the layout's delays | every macro flagged alone, 5,131 cycles | 4 of 4 runs at each of zero delay, slow and fast | 4 of 4 at each; 5,131 cycles | make bist-netlist-sim |
| coverage | 90% of lines and branches | 98.9% lines, 97.7% branches | 98.8% lines, 97.4% branches (main bench alone 98.8% and 97.3%) | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | 23 of 30 (open), 14 of 20 (met) | 21 of 30 (open), 14 of 20 (met), on a new draw | sign-off mutants |
| flow's parasitics against sign-off's | setup and hold within 50 ps, slew within 5% | within 20 ps and 1.3% (record 16, after the fix) | 11 of 12 figures; slow func setup 86 ps apart | own check |

Power by unit before and after the gates, from the two sign-off power runs (doc/power_by_unit.rst for 1.0, doc/power_by_unit_1p1.rst for 1.1, both generated by scripts/power_by_unit.py); rows add up the four lanes:

| unit | registers | 1.0 total (mW) | 1.1 total (mW) |
|---|---|---|---|
| lane control | 2,829 | 16.03 | 1.49 |
| lane decisions and loops | 1,936 | 10.18 | 2.30 |
| scheduler, channel quality, context manager | 1,367 | 7.87 | 0.57 |
| bit units and FEC decoders | 1,196 | 6.70 | 0.83 |
| access correlators outside the history | 1,120 | 6.52 | 2.47 |
| lane sample pipelines | 1,084 | 6.37 | 2.23 |
| access correlator histories (gated in 1.0) | 4,048 | 1.10 | 1.15 |
| SRAM wrapper output registers (load in every cycle, ungated) | 320 | 1.95 | 2.19 |
| BIST controller and collars | 284 | 1.67 | 0.47 |
| host registers, SPI, radio control, clock and reset | 323 | 1.30 | 0.87 |
| pads and SRAM macros | | 5.38 | 5.39 |
| all | 14,507 | 65.06 | 19.95 |

## What is closed and what is open

Closed in release 1.1:
- The flow's parasitics agree with sign-off's on the 1.0 layout within 20 ps and 1.3% at both corners and modes, after three fixes to its RC set-up (via resistance from the LEF, capacitance scaled by corner as sign-off does, port nets unloaded), and the ECO's slew and load margin went from 20% to 10% and its hold margin from 0.1 to 0.05 ns (runs/16_flow_parasitics.rst). The scan-in hold estimate stays at 1.2 ns, with its reason there.
- The power table by unit of 1.0 and the saving of each gate group (plan, Where the power goes and Clock gating for release 1.1).
- 116 new clock gates, each a `clock_gate` wrapper with its test enable on `scan_en`, each with an RTL assertion that every load select of its registers implies its enable, each assertion seen to fail with one term taken out (test plan, Clock gating). The locked bench of 1.0 passes unchanged, with the frequency-loop and swap assertions, in Verilator, in the simulator in four states and on both netlists. The gating was judged at the clock tree and on two routed layouts before the release (runs/17_clock_gating.rst).
- Power over the peak window 19.95 mW against the goal of 52.0 mW, which sign-off's goals check holds.
- Design review P1 to P4, each with its test or run (doc/design_review.rst).
- The four-state 8DPSK failure: the cause was in the RTL (`symbol_decide` measured its timing fraction only on exactly opposite symbol pairs) and is fixed (plan, lane section, The four-state 8DPSK failure).
- The kit's extra DRC rules on release 1.0's GDS found 1,562 fill markers, and the fill now keeps to the rules' width and space.
- The whole sign-off of release 1.1 from a clean checkout, record 18, with our own checks and the hand-off items in the same run.
- The kit's extra DRC rules, run once on the 1.1 GDS (`signoff run signoff/baltrum_extra_drc.toml --only drc` in its own output folder, 160 minutes): `PASS`, 0 counted markers in every deck. The 713 markers where a bond pad meets its I/O cell lie inside black boxes and are not counted, as in the whole run. Density is left to the whole run's deck.

Closed from release 1.0: the interface specification (doc/interface.rst), the plan with its unit sections, frozen outline and size by unit (doc/plan.rst), the pinout (doc/pinout.rst), the integration notes (doc/integration.rst), the design review table, the testbench and reference model (twelve runs in the main bench and three extra benches), constraints for func, shift and capture, the flow from synthesis to a filled, sealed GDS with an ECO stage, our own checks and the hand-off items.

The release run: `signoff run signoff/baltrum.toml --release` on the build of record 18 ended in `SIGNOFF FAIL` (173 minutes on 4 threads, beside other runs): 29 checks passed, the record check among them (20 of 20 figures within their tolerance of runs/signoff.csv), and the mutant check failed. A release counts the main bench alone and takes no pending row, so both bars fail there: 19 of 30 (26 needed) and 12 of 20 (14 needed), as 21 and 12 did for 1.0. Release 1.1 is therefore handed off not signed off, with the mutant check as its one open sign-off item.

Open:
- Mutants over all modules (signoff/pending): 21 of 30 caught against 26 on the draw that sign-off makes from 1.1's RTL, where 1.0's draw gave 23. The fall is not in the gating logic: the one gating mutant drawn was proved equivalent by the tool, and the five new survivors, applied by hand to 1.0's RTL, pass 1.0's bench too. The testbench is locked for this release, so no test could be added, and each survivor is explained (doc/verification.rst, Surviving mutants). None of these reasons was proved by a tool. The control bar (14 of 20) is met.
- The flow's parasitics on the 1.1 layout: 11 of 12 figures within the limits, and the slow corner's functional setup 86 ps apart (the flow reads less slack than sign-off). The worst path is a reset recovery through 48 buffers on short nets, where our extraction's extra 0.16 to 0.4 fF a net (record 16) adds 1.8 ps a stage. No setting from the kit's figures removes it, so the check's 50 ps limit stays and the miss is listed (record 18). The chain itself is a weakness of the flow's reset buffering.

Left out by sign-off, as its notes say, and what stands in:
- Antenna at the pads: sign-off does not check the inputs of `sg13g2_IOPadOut16mA` and of the bond pads, for want of ANTENNAGATEAREA in their LEF. Our own `check-pad-antenna` bounds each of those nets against the gate area that the kit's I/O netlist gives.
- The kit's extra DRC rules (`decks.extra_rules = false` in the whole run): run once on the release GDS from signoff/baltrum_extra_drc.toml (`make extra-drc`), in its own output folder, and passed on 1.1.
- Glitch power: activity comes from a simulation without cell delays, so glitches are not in the power figure.
- The pads' own current in IR, and the I/O supplies IOVDD and IOVSS: not analysed.
- The rtl check rests 117 of 44,946 compare points (the access correlators' agreement sums) on 20,000 random cycles, not on a full proof. The flow's own equivalence check in CI covers the placed netlist.
- Sign-off's slack report has no item of its own for the gates' enables: they are the integrated gate cells' setup and hold checks, inside its setup and hold items. The worst figures in the table were read in the router's timer with sign-off's SPEF.
- Spacing of the clock trunk's non-default rule: sign-off's routing check holds such nets to the LEF's spacing only.
- Also noted: the router's checker skips some LEF58_ENCLOSURE rules, crossings takes the listed schemes on trust, and exceptions inside one clock rest on the plan's proofs and the bench's assertions.

Known misses and weaknesses:
- The lane_demod unit bench keeps one listed miss under Verilator, `le2m_late_mirror` at `CORR_PHASES` = 6 (not the chip's size), where no LE weight separates true and false windows. At the chip's size the weight of 54 sits 4 above the highest false window seen and 4 below the lowest true one, a thin margin (plan, lane section).
- In the simulator in four states, `8dpsk_flat_up` now has one symbol error at both sizes (18 before the fix), on the first EDR sync symbol, which is decided before a timing fraction can be measured. The bit unit skips that symbol, so packets are not harmed, and the case stays a listed miss. The GFSK timing loop's pull-in can still step the wrong way half a sample off the grid.
- The eight gates of 1.0 (four lane gates and four correlator history gates) have no assertion of their own (test plan, Clock gating). The host-register gate's `commit_refused_evt` term is exercised only by the host-register unit bench, not by the chip's bench.
- A two-state simulator sees no reset edge when `rst_n` is low from time zero, so a register behind a closed gate keeps its start value there. The gates of the scheduler, channel quality and context manager are therefore also open during reset. From all-ones start values in Verilator, the main bench fails 11 of its 12 runs on both 1.0 and 1.1, first reading the ID register as 0 after reset; this has not been traced. Sign-off runs the bench from zeros, its gate-level runs from all ones pass on both netlists, and the simulator in four states passes from X.
- The locked bench checks no access-address sync at a slot boundary exactly, and sends no long GFSK packet at the rate-offset limit and no long 8DPSK packet at the smallest signal (mutants 20 and 21).
- The channel-quality unit rewrites a lane's stale tail entry after every statistics event. It is harmless while at most one event waits, which is all that any input can cause by our reading (mutant 95), but it would double-count a second waiting event.
- The scoreboard can pair a missed packet's descriptor with the next packet, which makes its diagnosis misleading though the verdict stands.
- The main bench's `bist` run changes `test_mode` with `clk` running, which the specification now rules out.
- The BIST fault bench fails from random start values in Verilator (seeds 2, 3, 4 and 8 of 1 to 8), because registers whose asynchronous reset sees no edge keep their start value; sign-off runs it from zeros and the simulator from X, where it passes.
- The hand-off timing model covers functional mode only, with single-cycle arcs where the constraints have exceptions (doc/integration.rst).
- CI runs the unit benches from zeros only. From all ones and from random start values (seeds 1 and 2) they were run once each, with the same result.
- CI takes 29 minutes against an aim of 20, on a machine shared with other runs. The mutant check is most of it (24 minutes on 15 threads beside the other runs, 31 on 8), since the gated RTL doubled the bench's run time.

## Hand-off

`make signoff` builds, after the sign-off run and on its output:
- the GDS with seal ring and fill (build/baltrum/baltrum.gds), whose picture is runs/layout.png;
- the views (`make views`, build/baltrum/views/ with MANIFEST.txt): GDS, abstract LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF at the three corners (sign-off's own) and SDC for func, shift and capture. doc/integration.rst says what each is, how it was made and what it leaves out;
- the IR and EM reports at 1.25 times peak (`make supply-reports`, build/reports/supply_ir_1p25.rst and supply_em_1p25.rst), scaled from sign-off's static analysis over the peak window;
- the pinout check (`make pinout-check`): doc/pinout.rst is generated by scripts/write_pinout.py from the routed DEF and must equal a fresh copy;
- BIST on the final netlist (`make bist-netlist-sim`) at zero delay and with the layout's delays at the slow and fast corners, with good and faulty memories.

Excerpts of each are in runs/18_release_1p1.rst.

## Using the repository

Tools: the `signoff` command (the project's sign-off), and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst lists with their versions and the step each runs, plus OpenROAD, OpenSTA, Verilator, Yosys and KLayout with the IHP SG13G2 kit in `$PDK_ROOT`.

- `make test` is the test command that CI runs: sign-off's lock, design, bench, coverage and mutant checks (with the three extra benches), the flow through global placement and scan stitching with its constraint checks, equivalence of that netlist with the RTL, sign-off's early checks, the floorplan, pinout and scan checks, the four-state reset and BIST fault simulations, the unit benches against their listed misses, and each own check failing on its bad input. It took 29 minutes on a clean clone of 9a65dd1 with an empty HOME (`bash .ci/run`, sign-off's function checks on every core and the flow on 8 threads), beside other runs on the machine, before the unit benches were added (2 to 3 minutes more on 4 threads).
- `make signoff` builds the layout from a clean checkout to GDS and runs the whole sign-off, our own checks (the parasitics comparison among them) and the hand-off items (about 2 hours 20 minutes on 8 threads). `make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv, and a later plain run is compared with it.
- `make power-report` writes the power table by unit from a sign-off run (`POWER_ARGS=--after` for a layout with the unit gates), and `make estimate-power` estimates power on a placed database with the activity of sign-off's power check.
- `make compare-parasitics` times a routed build with the flow's parasitics and with sign-off's, side by side, and `make extra-drc` runs the kit's extra DRC rules on the GDS (over an hour).
- `make size-report` checks doc/size_by_unit.rst against a synthesis that keeps the units whole.
- `make unit-tests` builds and runs every unit bench in Verilator, four at a time (`UNIT_JOBS`), and judges every case against tests/unit/listed_misses.txt. It fails on a case that fails and is not listed, on a listed miss that passes or does not run, and on a bench that stops before its end. `UNIT_SIM_ARGS=+verilator+rand+reset+1` starts every simulation from all ones, and `UNIT_SIM_ARGS="+verilator+rand+reset+2 +verilator+seed+N"` from random values. Each bench asserts its resets shortly after time zero, so that their edges reach the asynchronous resets whatever the start values.

build/ holds every result and is never committed.

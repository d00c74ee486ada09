# Baltrum-MLR

Baltrum-MLR is a four-radio Bluetooth receiver baseband, the whole chip of an automotive cabin audio hub. Four external 2.4 GHz radios deliver 6-bit I/Q samples at 12 MS/s; four lanes demodulate GFSK, pi/4-DQPSK and 8DPSK, check HEC and CRC and store each packet in its radio's buffer for a host that reads it over SPI. A slot scheduler moves up to 32 LE Audio and Classic EDR links across the radios, and a channel-quality unit keeps per-link statistics, rebuilds the hop maps and retunes the radios. It is built in IHP SG13G2 at 120 MHz: about 77,000 cells, 124 clock gates and seven SRAMs in a 58-pad ring on a die 2,726 um square.

<img src="runs/layout.png" width="360" alt="the routed chip with its pad ring and seal ring">

**Release 1.5 is commit da48f9b.** It repairs seven faults that release 1.4 showed at its pins: a lane syncing again on its own packet's end, correlator windows half a symbol off the grid matching on their runs alone, the wrong schedule entry after `SLOT_NUMBER` wraps, 8DPSK timing lost on phase paths flat around the symbol centres, `spi_miso` going on after `rst_n` falls in a read, a soft reset cutting a radio control frame, and `scan_en` acting while `test_mode` is low. The repaired RTL is placed and routed anew with the 1.3 flow, floorplan and constraints. `rtl/` and `constraints/` stay as release 1.3 froze them, and make applies release 1.4's patches (`eco/`) and then the repairs (`repair/rtl.patch`, `repair/tb.patch`) to copies. Figures come from one `make signoff THREADS=8 SIGNOFF_ARGS=--record` of 3ebbd04 from a clean checkout, with the hand-off items passing on the same build at 3977678 and the reset report rerun at 18c72ae; da48f9b mends the four-state reset check's bad input for CI. None of the three changes a layout or sign-off input (record 22: runs/22_release_1p5.rst, runs/signoff.csv, runs/signoff_excerpt.txt); the picture is that build's GDS. Later commits change only the README, runs/, doc/ and the lane unit bench (a held DPSK pulse with four cases, and a probe of mutant 105), none of them a layout or sign-off input.

**Status.** The whole run of record 22 ended in `SIGNOFF PASS` (29 checks passed; frozen, rebuilt, levels, faults and record had nothing to judge), and every own check passed. The hand-off views of that make call stopped on a make variable that only release 1.4's ECO make files had set (make exit 2). 3977678 sets it in the flow's make file, changing no layout input, and `make -k handoff` on the same build then passed every hand-off item. `signoff run signoff/baltrum.toml --release` on the same build, in its own output folder, ended in `SIGNOFF PASS` (30 passed in 75 minutes beside CI; mutants 27 of 30 and 15 of 20 on the main bench, the record check 20 of 20). Release 1.5 is signed off as a release.

Releases 1.0 (1fab253), 1.1 (791fce7), 1.2 (3989608), 1.3 (7d0ef54) and 1.4 (07e95c0) stay buildable from their commits. The scripts of the 1.4 ECO (`eco/layout.mk`, `eco/10_eco.tcl`, `eco/cones.py`, `signoff/baltrum_eco.toml` and the rest) stay in the tree outside the build and CI; they run at commit 648926f. doc/releases.rst gives each release's record, verdict, targets and open items.

## Targets against measured results

| target (specification) | limit | release 1.4, record 21 | release 1.5, record 22 | by |
|---|---|---|---|---|
| setup at the slow corner (8.333 ns, 5% OCV, 250 ps uncertainty) | >= 0 | +0.376 ns | **+0.503 ns** (func, `lane_enable[0]` into lane 0's sample register) | sign-off slack |
| hold, every mode, slow and fast | >= 0 | +0.090 ns | +0.102 ns (fast) | sign-off slack |
| clock-gate enables, 124 gates, every mode, slow and fast | >= 0 | +2.001 ns setup, +0.311 ns hold | +1.844 ns setup, +0.300 ns hold | own check |
| reset insertion to every asynchronous reset pin, slow corner | <= 3.5 ns | 2.143 / 1.963 ns (trees); `rst_n` pad net 3.049 ns | 2.118 / 1.936 ns (trees); `rst_n` pad net 3.056 ns | own check |
| throughput | 10 cycles a sample, none dropped | 10, 0 | 10, 0 | sign-off bench |
| clock insertion / skew | <= 3.5 ns / <= 0.6 ns | 2.321 / 0.244 ns | 2.545 / 0.248 ns | own check |
| power over the peak window, slow corner | goal <= 52 mW | 20.18 mW (ECO goal 21.07 mW) | **20.85 mW** | sign-off power, goal |
| static IR drop at 1.25 x peak | <= 2% | 0.082% VDD, 0.075% VSS | 0.099% VDD | hand-off report |
| IR drop at peak | <= 1.6% | 0.066% | 0.079% | sign-off ir |
| supply EM at peak | <= 0.48 of the DC limit | 0.183 (VDD), 0.121 (VSS), in cell pins | 0.106 (VDD), 0.101 (VSS), in cell pins | own check |
| supply EM at 1.25 x peak | <= 0.6 of the DC limit | 0.097 (grid), 0.228 (cell pins) | 0.117 (grid), 0.133 (cell pins) | hand-off report |
| utilization, placed (own check) / routed; die area | placed 50% to 58%; 7,431,076 um2 | 55.68% / 57.87%; 7,431,076 um2 | 56.61% / **58.63%**; 7,431,076 um2 | own check; sign-off |
| size | at most 1.5 x 64,000 | 75,236 synthesized, 14,540 registers | 77,566, 14,716 | sign-off size |
| DRC on the filled GDS / LVS | clean | 0 / 26 of 26 | 0 / 26 of 26 | sign-off drc, lvs |
| final netlist against the RTL | equal | ECO'd netlist equal to the patched RTL | equal, scan_en at 0 | sign-off equiv |
| bench on synthesized and final netlists | every run | 24 of 24 | 24 of 24 | sign-off gatesim |
| each repair's test fails on release 1.4 | 7 of 7 | | 7 of 7 fail there, all pass on 1.5 | `make repair-bench-1p4` |
| BIST on the final netlist, zero delay, slow, fast | every faulty macro flagged alone | 4 of 4 each | 4 of 4 each | make bist-netlist-sim |
| coverage, main bench alone | 90% lines and branches | 98.9%, 97.6% | 98.7%, 97.3% | sign-off coverage |
| mutants, main bench alone (what a release counts) | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | **27 of 30, 15 of 20** | sign-off mutants |
| flow's parasitics against sign-off's | 50 ps, 5% | 12 of 12 | 4 corner and mode pairs, all within | own check |
| main bench's twelve runs in Verilator | 40 s (sign-off's guidance) | 30.4 s | 59 s under load (missed) | sign-off bench note |
| CI, `bash .ci/run` on a clean clone | 20 minutes | 15 min 53 s | 22 min 3 s beside the release check (missed); 15 min 45 s alone at e718e42 | CI steps below |

## Closed and open

Closed in 1.5:
- The seven repairs in the RTL, each with a test of the main or extra bench that fails on release 1.4's RTL with its own message and passes on 1.5's: `sync_packet_end`, `sync_half_symbol` (contexts), `dpsk_flat_centres` (extra bench), `reset_mid_read`, `slot_wrap`, `soft_reset_frames`, `scan_en_in_operation` (spi_resets). `make repair-bench-1p4` runs 1.5's bench on 1.4's RTL and requires each to fail there; the same judgement fails on 1.5's passing logs. The test plan (Release 1.5: repairs at the pins) gives what each checks.
- The correlator's rule and its guarantee: with the reset values a window on the symbol grid matches within four (Classic) or two (LE) bit errors, and a window at any other phase only if the nearest grid window is within nine or six (interface specification, Sync thresholds). No false sync in 319,072 Classic and 2 x 159,680 LE searched symbols of random data at 20 dB SNR. The DPSK paths between symbol centres that the lanes decode at +-50 ppm are stated in Signals received.
- `scan_en` acts only in test mode: an AND with `test_mode` drives every scan enable, clock-gate test enable and scan-output mux, and the scan-enable tree starts at it (14,716 scan flops and 124 gates).
- The radio controller runs on the chip reset, so a control frame under way at a soft reset ends whole, and `rctl_launch_phase` holds through soft resets with no disable for them, backing the control bus's multicycle path.
- The SPI crossing reasons in `signoff/baltrum.toml` are those that 1.5's RTL bears out: the holding registers rest on the one-period bound from `spi_sck` to `clk`, the reset flag is read only by `taken` at a transfer's first edge, and the chip reset's direct clear of `taken` and the MISO register is a crossing of its own. For release 1.4's RTL (the ECO level) no true reason holds for the reset flag or the holding registers' reset release, so both stand in `signoff/pending` for that level, which is no longer run.
- The interface specification closes fourteen points where a reader had to guess (read prefetch of two words, access order, refusal order, `0x3E`/`0x3F`, the slot-number wrap, commits before selection, mode off and disabled lanes, short `RETUNE_LEAD`, payload write timing, an empty map, memories after a soft reset, the W1C, counter-clear and release rows of Where requests meet).
- The unit benches run on the release's RTL (the run scripts take `RTL`), and `le2m_late_mirror/6`, a listed miss up to 1.4, passes and left the list.

Closed since 1.5, changing no layout or sign-off input:
- Signals received (interface specification, Air formats) names all three DPSK paths between symbol centres that the lanes decode: the phase straight, the phase held for a third to 0.4 of a symbol at each centre, and I and Q straight from one centre's ideal point to the next, the last being the lane unit bench's default pulse.
- The lane unit bench has a held DPSK pulse and four 3,000-symbol cases on it at +40, -40 and -50 ppm; all 66 runs pass on 1.5's RTL, and the three 8DPSK cases fail on 1.4's (lane plan).
- The kit's extra DRC rules pass on 1.5's GDS: 863 rules, 0 counted markers (`make extra-drc` on record 22's build; runs/22_release_1p5.rst, Later runs on the same build; runs table row 50).
- Mutant 105's reason is measured again on 1.5's RTL (`tests/unit/lane_demod/probe_mutant105.sh`; test plan, Proofs of the survivors): in 96 DPSK runs at the smallest signal no payload symbol differs from the RTL's.

Open and missed:
- The routed utilization is 58.63%, above the 58% top of the band that our own check holds the placed design to (56.61%, in band); the repairs added 2,330 cells on the frozen outline.
- The main bench's twelve runs take 41 s of Verilator time with the machine nearly idle (runs table row 51) and took 59 s under load in the whole run, against sign-off's guidance of 40 s. The new scenarios add about 2 ms of simulated time.
- Not tested: the Classic form of a sync after a packet's end. The held DPSK path at +-40 ppm runs only in the lane unit bench (four held cases, whose three 8DPSK ones fail on 1.4's RTL); the top-level bench runs it at +50 ppm. The delay from `rst_n` falling to `spi_miso` low is not timed, since nothing times a path through an asynchronous clear.
- `make mutant-proofs` was not rerun on 1.5 (its patches follow release 1.3's lines).
- Left to stand-ins, as before: antenna at the pads (own `check-pad-antenna`), glitch power, the pads' own current and the I/O supplies, compare points on random cycles in the rtl check, the clock trunk's non-default spacing. Weaknesses and listed misses stay in doc/releases.rst, the lane plan and the test plan.

## CI

`.ci/run` installs what it needs and runs `make test THREADS=8 FUNCTION_THREADS=$(nproc)`. A dry run on a clean clone of e718e42, with an empty HOME and nothing else running, passed in 15 minutes 45 seconds, within the 20-minute aim. The step times below come from an earlier dry run of da48f9b, which passed in 22 minutes 3 seconds while the release check ran on 8 threads beside it; they are read off the step folders and rounded to the half minute.

| what it runs | time |
|---|---|
| sign-off's function checks: lock, design, bench, coverage, and mutants with the extra bench (15 threads) | about 16 min |
| release 1.5's bench on release 1.4's RTL, main and extra, each new test failing with its own message, and the judgement failing on 1.5's logs | about 1 min |
| the flow from synthesis to scan stitching, with the constraint checks of each mode | about 1 min |
| equivalence of the stitched netlist, and sign-off's early checks on the placed DEF | about 2 min |
| floorplan checks and their bad inputs, own checks on the placed build and their bad inputs, pinout, four-state reset and BIST simulations | about 1.5 min |
| unit benches against their listed misses, and the negative cases of that judgement | about 1 min |
| all of `make test` | 22 min 3 s |

## Using the repository

Tools: the `signoff` command, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst lists with their versions and steps, with OpenROAD, OpenSTA, Verilator, Yosys, KLayout, GNU patch and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a scratch folder first.

- `make test`: CI, as above.
- `make signoff THREADS=8`: from a clean checkout, the patched sources, the layout, the whole sign-off (`signoff/baltrum.toml`), our own checks (doc/own_checks.rst) and the hand-off items (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, supply reports, pinout check, BIST on the final netlist; doc/integration.rst). `SIGNOFF_ARGS=--record` writes the `baltrum` rows of runs/signoff.csv. `signoff run signoff/baltrum.toml --release --out build/signoff/release` judges a build as a release.
- `make repair-sources` (the patched copies in `build/repair`), `make repair-bench-1p4`, `make extra-drc`, `make compare-parasitics`, `make check-reset-insertion`, `make check-gate-enables`, `make mutant-proofs`, `make unit-tests`: single steps, checks and reports on a build.
- `sh repair/patch.sh rtl|tb FOLDER` writes `repair/rtl.patch` or `repair/tb.patch` from an edited copy of release 1.4's sources.

Documents: doc/plan.rst and its unit plans (architecture and derivations; Release 1.5 repairs), doc/interface.rst (the interface specification), doc/verification.rst (the test plan), doc/design_review.rst, doc/own_checks.rst, doc/integration.rst, doc/pinout.rst, doc/releases.rst (history), runs/ (one record a run, runs.csv, the layout picture). build/ holds every result and is never committed.

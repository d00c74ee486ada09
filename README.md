# Baltrum-MLR

Baltrum-MLR is a four-radio Bluetooth receiver baseband, the whole chip of an automotive cabin audio hub. Four external 2.4 GHz radios deliver 6-bit I/Q samples at 12 MS/s; four lanes demodulate GFSK, pi/4-DQPSK and 8DPSK, check HEC and CRC and store each packet in its radio's buffer for a host that reads it over SPI. A slot scheduler moves up to 32 LE Audio and Classic EDR links across the radios, and a channel-quality unit keeps per-link statistics, rebuilds the hop maps and retunes the radios. It is built in IHP SG13G2 at 120 MHz: about 77,000 cells, 124 clock gates and seven SRAMs in a 58-pad ring on a die 2,726 um square.

<img src="runs/layout.png" width="360" alt="the routed chip with its pad ring and seal ring">

**Release 1.6 is commit 86e2a34.** It is release 1.5 with the supply straps between the pads and the core ring mended. In 1.5 the VDD strap put TopVia2 cuts of its own over each VDD pad's own cut array (the kit's rules TV2.a and TV2.b), and on the west and east sides a 12 um strap ran 4 um beside the other net's ring connection (TM2.bR, 5 um); the whole sign-off's DRC, which counts nothing inside the kit's pad cells, did not show either. The strap now joins the pad's own TopMetal2 by overlap and keeps 5 um from the other net (1161033), and a check of our own, `make check-pad-ring-drc`, runs the kit's main and maximal decks on the band between the pad cells and the core and measures TM2.bR there (92b4a25, 86e2a34). The RTL, constraints, floorplan and every other flow setting are release 1.5's: `rtl/` and `constraints/` as release 1.3 froze them, with make applying release 1.4's patches (`eco/`) and the repairs (`repair/`) to copies. Figures come from one `make signoff THREADS=8 SIGNOFF_ARGS=--record` at 92b4a25 on a build made from an empty folder with the layout inputs of 1161033, the own checks running the script of 86e2a34 (record 23: runs/23_release_1p6.rst, runs/signoff_excerpt.txt); the picture is that build's GDS. Later commits change only the READMEs, runs/, doc/, the picture script (a detail window, for the strap pictures) and the pad ring check, which now also fails on a marker whose shape it cannot read (ee2fc42; every marker of record 23's run has a readable shape, so its verdict stands).

**Status.** The whole run of record 23 ended in `SIGNOFF PASS` (29 checks passed; frozen, rebuilt, levels, faults and record had nothing to judge). Every own check passed, the pad ring DRC among them, and every hand-off item passed in the same make call, which exited 0. `signoff run signoff/baltrum.toml --release` on the same build, in its own output folder, ended in `SIGNOFF PASS` (30 passed in 68 minutes; mutants 27 of 30 and 15 of 20 on the main bench, the record check 20 of 20). Release 1.6 is signed off as a release. Release 1.5's GDS breaks TV2.a, TV2.b and TM2.bR at its pad straps; use 1.6's.

Releases 1.0 (1fab253), 1.1 (791fce7), 1.2 (3989608), 1.3 (7d0ef54), 1.4 (07e95c0) and 1.5 (da48f9b) stay buildable from their commits. The scripts of the 1.4 ECO (`eco/layout.mk`, `eco/10_eco.tcl`, `eco/cones.py`, `signoff/baltrum_eco.toml` and the rest) stay in the tree outside the build and CI; they run at commit 648926f. doc/releases.rst gives each release's record, verdict, targets and open items.

## Targets against measured results

| target (specification) | limit | release 1.5, record 22 | release 1.6, record 23 | by |
|---|---|---|---|---|
| setup at the slow corner (8.333 ns, 5% OCV, 250 ps uncertainty) | >= 0 | +0.503 ns | **+0.503 ns** (func, `lane_enable[0]` into lane 0's sample register) | sign-off slack |
| hold, every mode, slow and fast | >= 0 | +0.102 ns | +0.102 ns (fast) | sign-off slack |
| clock-gate enables, 124 gates, every mode, slow and fast | >= 0 | +1.844 ns setup, +0.300 ns hold | +1.844 ns setup, +0.300 ns hold | own check |
| reset insertion to every asynchronous reset pin, slow corner | <= 3.5 ns | 2.118 / 1.936 ns (trees); `rst_n` pad net 3.056 ns | 2.118 / 1.936 ns (trees); `rst_n` pad net 3.056 ns | own check |
| throughput | 10 cycles a sample, none dropped | 10, 0 | 10, 0 | sign-off bench |
| clock insertion / skew | <= 3.5 ns / <= 0.6 ns | 2.545 / 0.248 ns | 2.545 / 0.248 ns | own check |
| power over the peak window, slow corner | goal <= 52 mW | 20.85 mW | **20.85 mW** | sign-off power, goal |
| static IR drop at 1.25 x peak | <= 2% | 0.099% VDD | 0.100% VDD | hand-off report |
| IR drop at peak | <= 1.6% | 0.079% | 0.080% VDD, 0.072% VSS | sign-off ir |
| supply EM at peak | <= 0.48 of the DC limit | 0.106 (VDD), 0.101 (VSS), in cell pins | 0.106 (VDD), 0.101 (VSS), in cell pins | own check |
| supply EM at 1.25 x peak | <= 0.6 of the DC limit | 0.117 (grid), 0.133 (cell pins) | 0.117 (grid), 0.133 (cell pins) | hand-off report |
| utilization, placed (own check) / routed; die area | placed 50% to 58%; 7,431,076 um2 | 56.61% / 58.63%; 7,431,076 um2 | 56.61% / **58.63%**; 7,431,076 um2 | own check; sign-off |
| size | at most 1.5 x 64,000 | 77,566, 14,716 | 77,566, 14,716 | sign-off size |
| DRC on the filled GDS / LVS | clean | 0 / 26 of 26 | 0 / 26 of 26 | sign-off drc, lvs |
| the kit's rules between pad cells and core (main and maximal decks, TM2.bR) | clean | **TV2.a 180, TV2.b 180, TM2.bR 2** (main deck; found after release) | 0 markers in the band, no TM2.bR pair | own check `check-pad-ring-drc` |
| the kit's extra rules over the whole chip | clean | 0 counted (863 rules) | not run | `make extra-drc` |
| final netlist against the RTL | equal | equal, scan_en at 0 | equal, scan_en at 0 | sign-off equiv |
| bench on synthesized and final netlists | every run | 24 of 24 | 24 of 24 | sign-off gatesim |
| each repair's test fails on release 1.4 | 7 of 7 | 7 of 7 fail there, all pass on 1.5 | 7 of 7 (CI dry run of 86e2a34) | `make repair-bench-1p4` |
| BIST on the final netlist, zero delay, slow, fast | every faulty macro flagged alone | 4 of 4 each | 4 of 4 each | make bist-netlist-sim |
| coverage, main bench alone | 90% lines and branches | 98.7%, 97.3% | 98.7%, 97.3% | sign-off coverage |
| mutants, main bench alone (what a release counts) | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | **27 of 30, 15 of 20** | sign-off mutants |
| flow's parasitics against sign-off's | 50 ps, 5% | 4 corner and mode pairs, all within | 4 corner and mode pairs, all within | own check |
| main bench's twelve runs in Verilator | 40 s (sign-off's guidance) | 59 s under load; 41 s alone | 48 s in the whole run, 58 s in the release check, both under load (missed) | sign-off bench note |
| CI, `bash .ci/run` on a clean clone | 20 minutes | 15 min 45 s alone at e718e42 | 19 min 3 s alone at 796cce5 | CI steps below |

## Closed and open

Closed in 1.6:
- The supply straps between the pads and the core ring meet the kit's rules TV2.a, TV2.b and TM2.bR. On release 1.5's GDS the VDD strap's own TopVia2 array lay over each of the five VDD pads' own cut arrays (180 TV2.a and 180 TV2.b markers), and on the west and east sides a 12 um strap ran 4 um beside the other net's ring connection over about 60 um (TM2.bR at (330.58, 1262.00) and (2393.46, 1578.00) um). A strap now joins the pad's own TopMetal2 by overlap where that metal lies over its rail, and keeps 5 um from the other net's TopMetal wires (plan, Power; runs/pad_strap_west_1p5.png and runs/pad_strap_west_1p6.png).
- `make check-pad-ring-drc`, in `make checks`, runs the kit's main and maximal decks on the band between the pad cells and the core, cut out of the final GDS, and measures TM2.bR there, since the deck's own line for that rule reported nothing on either bad layout (doc/own_checks.rst, Pad ring DRC). It fails on its constructed bad input (in CI) and, with its main deck, on 1.5's layout; on 1.6's it passes with both decks.
- Nothing else changed: the core's placement and signal routing in the routed DEF are byte for byte those of 1.5, and sign-off's recorded figures are equal.

Closed in 1.5:
- The seven repairs in the RTL, each with a test of the main or extra bench that fails on release 1.4's RTL with its own message and passes on 1.5's: `sync_packet_end`, `sync_half_symbol` (contexts), `dpsk_flat_centres` (extra bench), `reset_mid_read`, `slot_wrap`, `soft_reset_frames`, `scan_en_in_operation` (spi_resets). `make repair-bench-1p4` runs 1.5's bench on 1.4's RTL and requires each to fail there; the same judgement fails on 1.5's passing logs. The test plan (Release 1.5: repairs at the pins) gives what each checks.
- The correlator's rule and its guarantee: with the reset values a window on the symbol grid matches within four (Classic) or two (LE) bit errors, and a window at any other phase only if the nearest grid window is within nine or six (interface specification, Sync thresholds). No false sync in 319,072 Classic and 2 x 159,680 LE searched symbols of random data at 20 dB SNR. The DPSK paths between symbol centres that the lanes decode at +-50 ppm are stated in Signals received.
- `scan_en` acts only in test mode: an AND with `test_mode` drives every scan enable, clock-gate test enable and scan-output mux, and the scan-enable tree starts at it (14,716 scan flops and 124 gates).
- The radio controller runs on the chip reset, so a control frame under way at a soft reset ends whole, and `rctl_launch_phase` holds through soft resets with no disable for them, backing the control bus's multicycle path.
- The SPI crossing reasons in `signoff/baltrum.toml` are those that 1.5's RTL bears out: the holding registers rest on the one-period bound from `spi_sck` to `clk`, the reset flag is read only by `taken` at a transfer's first edge, and the chip reset's direct clear of `taken` and the MISO register is a crossing of its own. For release 1.4's RTL (the ECO level) no true reason holds for the reset flag or the holding registers' reset release, so both stand in `signoff/pending` for that level, which is no longer run.
- The interface specification closes fourteen points where a reader had to guess (read prefetch of two words, access order, refusal order, `0x3E`/`0x3F`, the slot-number wrap, commits before selection, mode off and disabled lanes, short `RETUNE_LEAD`, payload write timing, an empty map, memories after a soft reset, the W1C, counter-clear and release rows of Where requests meet).
- The unit benches run on the release's RTL (the run scripts take `RTL`), and `le2m_late_mirror/6`, a listed miss up to 1.4, passes and left the list.

Closed between releases 1.5 and 1.6, changing no layout or sign-off input:
- Signals received (interface specification, Air formats) names all three DPSK paths between symbol centres that the lanes decode: the phase straight, the phase held for a third to 0.4 of a symbol at each centre, and I and Q straight from one centre's ideal point to the next, the last being the lane unit bench's default pulse.
- The lane unit bench has a held DPSK pulse and four 3,000-symbol cases on it at +40, -40 and -50 ppm; all 66 runs pass on 1.5's RTL, and the three 8DPSK cases fail on 1.4's (lane plan).
- The kit's extra DRC rules pass on 1.5's GDS: 863 rules, 0 counted markers (`make extra-drc` on record 22's build; runs/22_release_1p5.rst, Later runs on the same build; runs table row 50).
- Mutant 105's reason is measured again on 1.5's RTL (`tests/unit/lane_demod/probe_mutant105.sh`; test plan, Proofs of the survivors): in 96 DPSK runs at the smallest signal no payload symbol differs from the RTL's.

Open and missed:
- The pad ring check covers the band between the pad cells and the core. Sign-off's DRC counts no marker inside the kit's pad cells and SRAMs, and a fault where the flow's shapes meet an SRAM's own is looked for by neither. The kit's extra rules over the whole chip (`make extra-drc`, over an hour) were not run on 1.6's GDS; the band that changed is run with the maximal deck by the pad ring check.
- The routed utilization is 58.63%, above the 58% top of the band that our own check holds the placed design to (56.61%, in band); the repairs of 1.5 added 2,330 cells on the frozen outline.
- The main bench's twelve runs took 48 s of Verilator time under load in record 23's whole run and 58 s in its release check, and 41 s with the machine nearly idle on 1.5's build (runs table row 51), against sign-off's guidance of 40 s.
- CI takes 19 minutes alone (796cce5), a minute inside the 20-minute aim, against 15 minutes 45 seconds at e718e42; the pad ring check's bad case accounts for about 22 s of the difference, and the rest was not broken down.
- Not tested: the Classic form of a sync after a packet's end. The held DPSK path at +-40 ppm runs only in the lane unit bench (four held cases, whose three 8DPSK ones fail on 1.4's RTL); the top-level bench runs it at +50 ppm. The delay from `rst_n` falling to `spi_miso` low is not timed, since nothing times a path through an asynchronous clear.
- `make mutant-proofs` was not rerun on 1.5 or 1.6 (its patches follow release 1.3's lines).
- Left to stand-ins, as before: antenna at the pads (own `check-pad-antenna`), glitch power, the pads' own current and the I/O supplies, compare points on random cycles in the rtl check, the clock trunk's non-default spacing. Weaknesses and listed misses stay in doc/releases.rst, the lane plan and the test plan.

## CI

`.ci/run` installs what it needs and runs `make test THREADS=8 FUNCTION_THREADS=$(nproc)`. A dry run on a clean clone of 796cce5 with an empty HOME and nothing else running passed in 19 minutes 3 seconds, within the 20-minute aim (cf0f161 alone: 19 minutes 4 seconds; 86e2a34 beside record 23's whole sign-off: 23 minutes 43 seconds; e718e42 alone, before the pad ring check: 15 minutes 45 seconds). The step times below come from an earlier dry run of da48f9b, which passed in 22 minutes 3 seconds while the release check ran on 8 threads beside it; they are read off the step folders and rounded to the half minute. The pad ring check's bad input, new since, took 22 s in the dry run of 86e2a34.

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

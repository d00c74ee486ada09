# Baltrum-MLR

Baltrum-MLR is a four-radio Bluetooth receiver baseband, the whole chip of an automotive cabin audio hub. Four external 2.4 GHz radios deliver 6-bit I/Q samples at 12 MS/s; four lanes demodulate GFSK, pi/4-DQPSK and 8DPSK, check HEC and CRC and store each packet in its radio's buffer for a host that reads it over SPI. A slot scheduler moves up to 32 LE Audio and Classic EDR links across the radios, and a channel-quality unit keeps per-link statistics, rebuilds the hop maps and retunes the radios. It is built in IHP SG13G2 at 120 MHz: about 75,000 cells, 124 clock gates and seven SRAMs in a 58-pad ring on a die 2,726 um square.

<img src="runs/layout.png" width="360" alt="the routed chip with its pad ring and seal ring">

**Release 1.3 is commit 7d0ef54**, with the RTL, pinout, outline, floorplan and clock gates of 1.2. It moves every scenario that catches a mutant into the main bench, adds SRAM models that take faults, gives each radio model a random stream of its own, and takes the `rst_n` pad net under the reset cap without hold padding. Figures come from one `make signoff THREADS=8 SIGNOFF_ARGS=--record` of that commit from a clean checkout, run twice with the same figures because the first build was lost with its machine (record 20: runs/20_release_1p3.rst, runs/signoff.csv, runs/signoff_excerpt.txt); the picture is that build's GDS. Later commits change only the README, runs/ and doc/.

**Status.** The whole run of record 20 ended in `SIGNOFF PASS` (29 checks passed; frozen, rebuilt, levels, faults and record had nothing to judge), our own checks and the hand-off items passed, and make exited 0. `signoff run signoff/baltrum.toml --release` on the same build, in its own output folder, ended in `SIGNOFF PASS` (30 passed, the record check 20 of 20). Release 1.3 is signed off as a release. The kit's extra DRC rules passed on its GDS with 0 counted markers.

Earlier releases (1.0 at 1fab253, 1.1 at 791fce7, 1.2 at 3989608) stay buildable from their commits: doc/releases.rst gives each one's record, verdict, targets and open items.

## Targets against measured results

| target (specification) | limit | release 1.2, record 19 | release 1.3, record 20 | by |
|---|---|---|---|---|
| setup at the slow corner (8.333 ns, 5% OCV, 250 ps uncertainty) | >= 0 | +0.669 ns | **+0.665 ns** (func, packet buffer 2 read) | sign-off slack |
| hold, every mode, slow and fast | >= 0 | +0.099 ns | +0.090 ns (fast) | sign-off slack |
| clock-gate enables, 124 gates, every mode, slow and fast | >= 0 | +1.927 ns setup, +0.316 ns hold | +2.272 ns setup, +0.311 ns hold | own check |
| reset insertion to every asynchronous reset pin, slow corner | <= 3.5 ns | 1.965 / 1.951 ns (trees); `rst_n` pad net 3.895 ns (missed) | 1.941 / 1.949 ns (trees); **`rst_n` pad net 3.049 ns** | own check |
| recovery and removal, every reset pin, mode and corner | >= 0 | +5.073 / +0.383 ns | +5.166 / +0.564 ns; `rst_n` at its synchronizer in shift and capture +0.237 ns | own check |
| throughput | 10 cycles a sample, none dropped | 10, 0 | 10, 0 | sign-off bench |
| clock insertion / skew | <= 3.5 ns / <= 0.6 ns | 2.366 / 0.201 ns | 2.310 / 0.253 ns | own check |
| power over the peak window, slow corner | within 5% of 20.37 mW; goal <= 52.0 mW | 20.37 mW | **20.07 mW** (-1.5%) | sign-off power, goal |
| static IR drop at 1.25 x peak | <= 2% | 0.103% VDD, 0.084% VSS | 0.082% VDD, 0.081% VSS | hand-off report |
| IR drop at peak | <= 1.6% | 0.083% | 0.065% | sign-off ir |
| supply EM at peak | <= 0.48 of the DC limit | 0.074 (grid), 0.134 (cell pins) | 0.183 (VDD), 0.127 (VSS), both in cell pins | own check |
| supply EM at 1.25 x peak | <= 0.6 of the DC limit | 0.093 (grid), 0.167 (cell pins) | 0.097 (grid), 0.228 (cell pins) | hand-off report |
| utilization / die area | 50% to 58%; 7,431,076 um2 | 55.68%; 7,431,076 um2 | 55.68%; 7,431,076 um2 | own check; goal |
| size | at most 1.5 x 64,000 | 75,011 synthesized, 14,506 registers | 75,011, 14,506 | sign-off size |
| DRC on the filled GDS / LVS | clean | 0 / 26 of 26 | 0 / 26 of 26 | sign-off drc, lvs |
| the kit's extra DRC rules | clean | not run | 0 counted markers, 863 rules | `make extra-drc` |
| bench on synthesized and final netlists | every run | 24 of 24 | 24 of 24 | sign-off gatesim |
| BIST on the final netlist, zero delay, slow, fast | every faulty macro flagged alone | 4 of 4 each | 4 of 4 each | make bist-netlist-sim |
| coverage, main bench alone | 90% lines and branches | 98.8%, 97.3% | 98.9%, 97.5% | sign-off coverage |
| mutants, main bench alone (what a release counts) | 26 of 30, 14 of 20 in control | 19 of 30, 12 of 20 | **27 of 30, 15 of 20** | sign-off mutants |
| flow's parasitics against sign-off's | 50 ps, 5% | 12 of 12 | 12 of 12 | own check |
| main bench's twelve runs in Verilator | 40 s (sign-off's guidance) | 73 s | 70 s; 45 s in the repeat (missed) | sign-off bench note |
| CI, `bash .ci/run` on a clean clone | 20 minutes | 21 min 8 s | 13 min 33 s | CI steps below |

## Closed and open

Closed in 1.3:
- The release check: `SIGNOFF PASS` on the release build, as above.
- The kit's extra DRC rules on the 1.3 GDS (`make extra-drc`): 863 rules, 0 counted markers; the 713 markers where a bond pad meets its I/O cell lie inside the kit's black boxes, as in every drc run.
- The release bars on the main bench alone: 27 of 30 and 15 of 20 mutants. `packet_types` holds `tail_bytes`, `spi_resets` holds `lane3_resets`, `bist` holds `bist_commit` and `bist_traffic`, and `boundary_syncs` holds `swap_phases`; the extra bench keeps only `gfsk_drift` and `dpsk_weak`, which catch no mutant the main runs miss (test plan, Extra benches).
- BIST against faulty memories from the main bench: the bench's own SRAM models, named by each `[[macro]]`, take a timed fault from a plusarg and match the kit's models without one (unit bench `sram_model`; test plan, Faulty memories in the main bench, with the choice and its reason).
- The radio models draw from random streams of their own and change their words at falling `clk` edges, so the power check's window is the RTL bench's on the netlist too; the supply reports require that window and fail on a shifted one.
- `rst_n`: its release at its own synchronizer leaves the func removal and recovery checks, with the reason in the constraints; a fixed five-cell chain replaces the repair padding for shift and capture, and `make check-reset-insertion` holds the cap on the pad net (fails on a padded case). `spi_resets` releases `rst_n` at eight phases of `clk` and requires 3 or 4 rises to the synchronized release.
- CI within its aim: `bash .ci/run` on a clean clone with an empty HOME passed in 13 min 33 s (steps below). An earlier run of the same tests took 21 minutes with a whole sign-off running beside it.
- The surviving mutants 16, 92 and 99 are proved to change no output (`make mutant-proofs`); 5, 7, 95, 104 and 105 keep their reasons (test plan, Surviving mutants).

Open and missed:
- Bench time: 70 s against 40 s (45 s in the repeat run, which had the machine more to itself; the note is wall time). A profile (test plan, Bench time) puts 99% of the instructions in the design's own evaluation, about 58,000 a `clk` cycle, three quarters of it computing the 124 gate outputs as clocks. Moving the radio words to `clk`'s falling edges cut 20%; the scenarios that moved in added 5.3 ms of simulated time. Under 40 s needs fewer gated clocks, which the release keeps.
- Left to stand-ins, as sign-off's notes say: antenna at the pads (own `check-pad-antenna`), glitch power, the pads' own current and the I/O supplies, 110 of 44,628 rtl compare points on random cycles only, the clock trunk's non-default spacing. Weaknesses and listed misses are kept in doc/releases.rst and the test plan (doc/verification.rst): the thin LE weight margin, `8dpsk_flat_up` in four states, the scoreboard's pairing of a missed packet, `aim_cycles` found at one seed, and the BIST fault bench's `test_mode` changes with `clk` running.

## CI

`.ci/run` installs what it needs and runs `make test THREADS=8 FUNCTION_THREADS=$(nproc)`. A dry run on a clean clone of 00ab07c (the release's tests; later commits change only documents and run records), with an empty HOME and nothing else running on this machine, passed in 13 minutes 33 seconds, read off the times at which each step began:

| step | what it runs | time |
|---|---|---|
| sign-off's function checks: lock, design, bench, coverage, and mutants with the extra bench (15 threads) | 563 s, of which mutants 510 s |
| the flow from synthesis to scan stitching, with the constraint checks of each mode | 25 s |
| equivalence of the stitched netlist with the RTL | 11 s |
| sign-off's early checks on the placed DEF | 73 s |
| floorplan checks and their bad inputs | 24 s |
| own checks on the placed build and their bad inputs, pinout, four-state reset and BIST simulations | 24 s |
| unit benches against their listed misses, and the negative cases of that judgement | 93 s |
| all of `make test` | 813 s |

## Using the repository

Tools: the `signoff` command, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst lists with their versions and steps, with OpenROAD, OpenSTA, Verilator, Yosys, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a scratch folder first.

- `make test`: CI, as above.
- `make signoff THREADS=8`: the layout from a clean checkout to the filled, sealed GDS, the whole sign-off, our own checks (doc/own_checks.rst) and the hand-off items (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, supply reports, pinout check, BIST on the final netlist; doc/integration.rst). `SIGNOFF_ARGS=--record` writes runs/signoff.csv, against which a later run is compared. `signoff run signoff/baltrum.toml --release --out build/signoff/release` judges a build as a release.
- `make extra-drc`, `make compare-parasitics`, `make check-reset-insertion`, `make check-gate-enables`, `make power-report`, `make size-report`, `make mutant-proofs`, `make unit-tests`: single checks and reports on a build.

Documents: doc/plan.rst and its unit plans (architecture and derivations), doc/interface.rst (the interface specification), doc/verification.rst (the test plan), doc/own_checks.rst, doc/integration.rst, doc/pinout.rst, doc/releases.rst (history), runs/ (one record a run, runs.csv, the layout picture). build/ holds every result and is never committed.

# Baltrum-MLR

Baltrum-MLR is a four-radio Bluetooth receiver baseband, the whole chip of an automotive cabin audio hub. Four external 2.4 GHz radios deliver 6-bit I/Q samples at 12 MS/s; four lanes demodulate GFSK, pi/4-DQPSK and 8DPSK, check HEC and CRC and store each packet in its radio's buffer for a host that reads it over SPI. A slot scheduler moves up to 32 LE Audio and Classic EDR links across the radios, and a channel-quality unit keeps per-link statistics, rebuilds the hop maps and retunes the radios. It is built in IHP SG13G2 at 120 MHz: about 75,000 cells, 124 clock gates and seven SRAMs in a 58-pad ring on a die 2,726 um square.

<img src="runs/layout.png" width="360" alt="the routed chip with its pad ring and seal ring">

**Release 1.4 is commit 07e95c0.** It makes the access correlator's four sync constants two host registers, `SYNC_LE` (`0x10`) and `SYNC_CLASSIC` (`0x11`), reset to the 1.3 values, so that a part in the field can be retuned. It is done as a functional ECO on the routed database of release 1.3, as a block owner does after freeze: `rtl/`, `constraints/` and the 1.3 flow are unchanged, make rebuilds the 1.3 database from them, and the RTL and bench changes are patches in `eco/` that make applies to copies. The ECO stage (`eco/10_eco.tcl`) copies the fan-in cones of the changed endpoints, found by equivalence of the new netlist against 1.3's, into the routed database, adds 34 scan flip-flops on the nearest clock, reset and `scan_en` leaves, repairs only the new cells and nets, and routes incrementally. Figures come from one `make signoff THREADS=8 SIGNOFF_ARGS=--record` of that commit from a clean checkout (record 21: runs/21_release_1p4.rst, runs/signoff.csv (rows `baltrum_eco`), runs/signoff_excerpt.txt); the picture is that build's GDS. Later commits change only the README, runs/ and doc/.

**Status.** The whole run of record 21 ended in `SIGNOFF PASS` of the ECO level (30 checks passed; rebuilt, levels, faults and record had nothing to judge), our own checks and the hand-off items on the ECO'd layout passed, and make exited 0 after 1 hour 28 minutes. `signoff run signoff/baltrum_eco.toml --release` on the same build, in its own output folder, ended in `SIGNOFF PASS` (31 passed in 48 minutes, the record check 20 of 20). Release 1.4 is signed off as a release.

Releases 1.0 (1fab253), 1.1 (791fce7), 1.2 (3989608) and 1.3 (7d0ef54) stay buildable from their commits, and `make signoff-1p3` runs the 1.3 level's own sign-off from this one: doc/releases.rst gives each release's record, verdict, targets and open items.

## Targets against measured results

| target (specification) | limit | release 1.3, record 20 | release 1.4, record 21 | by |
|---|---|---|---|---|
| setup at the slow corner (8.333 ns, 5% OCV, 250 ps uncertainty) | >= 0 | +0.665 ns | **+0.376 ns** (func, `haddr` into the statistics SRAM) | sign-off slack |
| hold, every mode, slow and fast | >= 0 | +0.090 ns | +0.090 ns (fast) | sign-off slack |
| clock-gate enables, 124 gates, every mode, slow and fast | >= 0 | +2.272 ns setup, +0.311 ns hold | +2.001 ns setup, +0.311 ns hold | own check |
| reset insertion to every asynchronous reset pin, slow corner | <= 3.5 ns | 1.941 / 1.949 ns (trees); `rst_n` pad net 3.049 ns | 2.143 / 1.963 ns (trees); `rst_n` pad net 3.049 ns | own check |
| throughput | 10 cycles a sample, none dropped | 10, 0 | 10, 0 | sign-off bench |
| clock insertion / skew | <= 3.5 ns / <= 0.6 ns | 2.310 / 0.253 ns | 2.321 / 0.244 ns | own check |
| power over the peak window, slow corner | within 5% of 20.07 mW (goal <= 21.07 mW) | 20.07 mW | **20.18 mW** (+0.5%) | sign-off power, goal |
| static IR drop at 1.25 x peak | <= 2% | 0.082% VDD, 0.081% VSS | 0.082% VDD, 0.075% VSS | hand-off report |
| IR drop at peak | <= 1.6% | 0.065% | 0.066% | sign-off ir |
| supply EM at peak | <= 0.48 of the DC limit | 0.183 (VDD), 0.127 (VSS), in cell pins | 0.183 (VDD), 0.121 (VSS), both in cell pins | own check |
| supply EM at 1.25 x peak | <= 0.6 of the DC limit | 0.097 (grid), 0.228 (cell pins) | 0.097 (grid), 0.228 (cell pins) | hand-off report |
| utilization (routed) / die area | 50% to 58%; 7,431,076 um2 | 57.52%; 7,431,076 um2 | 57.87%; 7,431,076 um2 | own check; goal |
| size | at most 1.5 x 64,000 | 75,011 synthesized, 14,506 registers | 75,236, 14,540 | sign-off size |
| ECO: cells added / removed / moved | goals <= 3,400 / <= 1,760 / 0 | | 3,046 / 1,596 / 0 | sign-off frozen, goals |
| ECO: nets rerouted | goal <= 8,100 | | 7,291 | sign-off frozen, goal |
| ECO'd netlist against the resynthesized patched RTL | equal | | 14,540 registers proved | sign-off equiv |
| DRC on the filled GDS / LVS | clean | 0 / 26 of 26 | 0 / 26 of 26 | sign-off drc, lvs |
| bench on synthesized and final netlists | every run | 24 of 24 | 24 of 24 | sign-off gatesim |
| the 1.3 bench, unchanged, on the ECO's RTL and final netlist | every run | | 16 of 16 on the RTL, 24 of 24 on the netlists | `make eco-bench13`, `eco-gatesim13` |
| BIST on the final netlist, zero delay, slow, fast | every faulty macro flagged alone | 4 of 4 each | 4 of 4 each | make bist-netlist-sim |
| coverage, main bench alone | 90% lines and branches | 98.9%, 97.5% | 98.9%, 97.6% | sign-off coverage |
| mutants, main bench alone (what a release counts) | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | **27 of 30, 15 of 20** | sign-off mutants |
| flow's parasitics against sign-off's | 50 ps, 5% | 12 of 12 | 12 of 12 | own check |
| main bench's twelve runs in Verilator | 40 s (sign-off's guidance) | 70 s; 45 s in the repeat (missed) | 30.4 s (met) | sign-off bench note |
| CI, `bash .ci/run` on a clean clone | 20 minutes | 13 min 33 s | 15 min 53 s | CI steps below |

## Closed and open

Closed in 1.4:
- The function: `SYNC_LE` and `SYNC_CLASSIC`, each a mode's 10-bit weight and 7-bit error limit, reset by `rst_n` alone to 1.3's constants, compared by all four lanes. doc/interface.rst (Sync thresholds) gives the fields, the outcome of a write while a lane searches or swaps, both ends of the range and what changed at the two addresses. `0x08` and `0x09` were tried first and given up: a read fetches the two words after its address, so the 1.3 bench's reads of `0x06` and `0x07` reach them in every run (`make eco-address-probe` passes at `0x10`/`0x11` and fails at `0x08`).
- The ECO on the routed database, as a script that make runs after the 1.3 layout, which the unchanged rules rebuilt byte for byte in three builds: changed endpoints from equivalence of the new netlist against 1.3's (8 differing pins, 34 new registers and 201 points resting on them, 209 as the plan counts from the patch), their cones copied under the prefix `eco14_`, 1,596 dead gates swept, 34 scan flip-flops on the nearest leaves under the access gate (one new leaf inverter, fanout 8), reset and `scan_en` leaves, stitched at the end of chain 0; repair of the new cells and nets alone, start cells locked (0 moved, 0 resized), incremental routing, antenna repair (none needed), fill, GDS and hand-off views. doc/plan.rst (Release 1.4 ECO) has the method and counts, runs/21_release_1p4.rst the run.
- The ECO level's sign-off: `signoff/baltrum_eco.toml` includes the locked `baltrum_eco.limits.toml`, keeps the 1.3 configuration's corners, modes, macros and goals, freezes ports, pins, pin order, outline, placement and clock tree against the 1.3 routed DEF with every reported difference under `except` with its reason, and bounds the frozen figures and power by goals. `SIGNOFF PASS`, 30 checks, with every own check and hand-off item on the ECO'd layout.
- The bench: six scenarios (`sync_registers`, `sync_resets` in `spi_resets`; `sync_le_weight`, `sync_classic_errors`, `sync_mid_traffic`, `sync_noise` in `contexts`) in the twelve main runs, against a reference model that holds the registers; the 1.3 bench passes unchanged on the patched RTL and on the ECO's final netlist. Nine faults made by hand in the new logic were each caught (test plan, Release 1.4).
- The BIST fault bench changes `test_mode` only with `clk` stopped, checked as the main benches check it, and fails with its clock stop taken out.
- runs.csv's utilization: the release rows hold the routed layout's figure from sign-off, and the own check reads the placed design (55.68% on 1.3). The rows that had taken the placed figure were 44 and 45 (1.3), now 57.5 with the cause; rows 42 and 43 were right and now say why.
- CI covers the ECO level's lock, design, bench, coverage and mutants, the patch applied and its netlist proved equal to the patched RTL, the patched BIST bench, and the 1.3 level's lock, design and bench, in 15 min 53 s.

Open and missed:
- Setup: +0.376 ns against 1.3's +0.665 ns, so that 1.3 figure is met but not held. The worst path is 1.3 logic from `u_core/u_host_regs/haddr[2]` into the statistics SRAM; its start net gained copied loads some 300 um away, and the ECO's second repair on extracted wires recovered it from +0.11 ns. The other 1.3 figures hold or move a little: the gate enables' worst setup is +2.001 ns (1.3: +2.272 ns), and the `dp_rst_n` tree's insertion rose from 1.941 to 2.143 ns (cap 3.5 ns), since one copied gate reads that tree's root net as the new netlist does.
- The scenarios add 1.1 ms of simulated time, more than aimed at; the twelve runs still took 30.4 s in this run.
- Sign-off's default mutant draw holds no mutant in the new logic; the hand-made faults stand in for it. The survivors are 1.3's, with their proofs or reasons (test plan, Surviving mutants).
- Not run for 1.4: the kit's extra DRC rules on the ECO's GDS, and `make signoff-1p3` (the 1.3 layout was rebuilt and frozen against in the run, and its own sign-off is record 20).
- Left to stand-ins, as in 1.3: antenna at the pads (own `check-pad-antenna`), glitch power, the pads' own current and the I/O supplies, compare points on random cycles in the rtl check, the clock trunk's non-default spacing. Weaknesses and listed misses stay in doc/releases.rst and the test plan: the LE weight margin (now retunable, and no value but the reset value has been swept), `8dpsk_flat_up` in four states, the scoreboard's pairing of a missed packet, `aim_cycles` found at one seed.

## CI

`.ci/run` installs what it needs and runs `make test THREADS=8 FUNCTION_THREADS=$(nproc)`. A dry run on a clean clone of 07e95c0 (the release commit; later commits change only documents and run records), with an empty HOME, passed in 15 minutes 53 seconds while the release run used 8 threads beside it, read off the times at which each step began:

| step | what it runs | time |
|---|---|---|
| ECO level's function checks: lock, design, bench, coverage, and mutants with the extra bench (15 threads) | 742 s, of which mutants about 670 s |
| synthesis of the patched RTL and its equivalence with the patched RTL | 15 s |
| the patched BIST fault bench on the patched RTL in four states | 4 s |
| the 1.3 level's lock, design and bench | 26 s |
| the 1.3 flow from synthesis to scan stitching with the constraint checks of each mode, and equivalence of the stitched netlist | 25 s |
| sign-off's early checks on the placed DEF | 55 s |
| floorplan checks and their bad inputs | 16 s |
| own checks on the placed build and their bad inputs, pinout, four-state reset and BIST simulations | 12 s |
| unit benches against their listed misses, and the negative cases of that judgement | 59 s |
| all of `make test` | 953 s |

## Using the repository

Tools: the `signoff` command, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst lists with their versions and steps, with OpenROAD, OpenSTA, Verilator, Yosys, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a scratch folder first.

- `make test`: CI, as above.
- `make signoff THREADS=8`: from a clean checkout, the 1.3 layout with the unchanged flow, the ECO on it (`eco/layout.mk`: synthesis of the patched RTL, its equivalence, the changed endpoints, the ECO stage, the GDS), the ECO level's whole sign-off (`signoff/baltrum_eco.toml`), our own checks on the ECO'd layout (doc/own_checks.rst) and the hand-off items (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, supply reports, pinout check, BIST on the final netlist; doc/integration.rst), the 1.3 bench on the final netlist and the address probe. `SIGNOFF_ARGS=--record` writes the `baltrum_eco` rows of runs/signoff.csv. `signoff run signoff/baltrum_eco.toml --release --out build/signoff/release` judges a build as a release.
- `make signoff-1p3 THREADS=8`: the 1.3 level's own whole sign-off, checks and hand-off items on the 1.3 layout.
- `make eco-layout`, `make eco-summary` (the ECO's before-and-after table), `make eco-bench13`, `make eco-address-probe`, `make extra-drc`, `make compare-parasitics`, `make check-reset-insertion`, `make check-gate-enables`, `make mutant-proofs`, `make unit-tests`: single steps, checks and reports on a build.

Documents: doc/plan.rst and its unit plans (architecture and derivations; section Release 1.4 ECO for the ECO's method and counts), doc/interface.rst (the interface specification; Sync thresholds), doc/verification.rst (the test plan), doc/design_review.rst, doc/own_checks.rst, doc/integration.rst, doc/pinout.rst, doc/releases.rst (history), runs/ (one record a run, runs.csv, the layout picture). build/ holds every result and is never committed.

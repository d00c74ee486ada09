# Baltrum-MLR

Baltrum-MLR is a four-radio Bluetooth receiver baseband, the whole chip of an automotive cabin audio hub. Four external 2.4 GHz radios deliver 6-bit I/Q samples at 12 MS/s; the chip demodulates them in four parallel lanes (GFSK, pi/4-DQPSK and 8DPSK), checks HEC and CRC, stores each packet in its radio's packet buffer and hands it to a host over an SPI target port. A slot scheduler moves up to 32 LE Audio and Classic EDR links across the radios from slot to slot, and a channel-quality unit keeps per-link channel statistics, rebuilds the adaptive hop maps and retunes the radios over a serial control bus. It is built in IHP SG13G2 at a 120 MHz core clock, with seven SRAMs in a 58-pad ring.

<img src="runs/layout.png" width="360" alt="routed layout with pad ring">

**Status: not signed off.** `make signoff` from a clean checkout of commit 90de2d1 ends in `SIGNOFF OPEN`: 28 checks pass, among them timing in every mode and corner, DRC, LVS, power, IR drop, gate-level simulation and the rtl check, and only the mutant check is open (runs/14). Our own checks all pass on that layout. Only `SIGNOFF PASS` counts as signed off.

**RTL freeze** was declared at commit 93de003. The core outline is frozen at 1,961.76 x 1,961.82 um, which is 53% utilization of the frozen netlist's scan-inserted cells and SRAMs, and the die at 2,726 um square (doc/plan.rst, Frozen outline). Since then an RTL change needs a reason from a report, a review or a failing test. One such change has been made: 90de2d1, from the failing bench run `boundary_syncs` (a sync reported at a swap was taken for the incoming link).

## Targets against measured results

Figures are from the whole run on commit 90de2d1 (runs/14, recorded in runs/signoff.csv). Our own checks and reports were run on that build with the scripts of commit 0ed2bf3, which changed only the supply EM matching and added the review-path report.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, 8.333 ns at the slow corner, 5% OCV, 250 ps uncertainty | >= 0 | +0.669 ns | runs/14, sign-off |
| hold, every mode, slow and fast corners | >= 0 | +0.087 ns (shift and capture, fast); func +0.087 ns (fast) | runs/14, sign-off |
| throughput | 10 cycles a sample per lane, none dropped | cycles_per_sample 10, samples_dropped 0 | runs/14, sign-off bench, workload run |
| clock insertion from the pad | <= 3.5 ns | 2.073 ns | runs/14, own check |
| clock skew over registers and SRAM clock pins | <= 0.6 ns | 0.271 ns | runs/14, own check |
| clock trunk from the pad to the first branch buffers | >= 2 x minimum width | pass | runs/14, own check |
| static IR drop at 1.25 x peak power | <= 2%, so 1.6% at peak | 0.232% at 64.67 mW over the peak window | runs/14, sign-off |
| power over the peak window against the whole workload (R9) | compared | 64.67 mW against 61.17 mW | runs/14, sign-off power with and without the window |
| supply EM at 1.25 x peak current | <= 60% of the LEF DC limit, so 0.48 at peak | 0.229 of the limit on rings, straps, rails and vias; 0.353 inside standard-cell pins | runs/14, own check |
| every SRAM read path at the slow corner (R13) | >= 0 | +0.675 ns worst (packet buffer 2); 512x64 clock-to-output 6.766 ns with 5% derate | runs/14, own report |
| spi_cs_n recovery and removal at the slow corner (R2) | >= 0 | recovery +5.667 ns, removal +3.306 ns | runs/14, own report |
| utilization that sets the core | 53% | 52.99% of the frozen netlist; 53.92% placed with tree and repair | runs/14, floorplan and own check |
| size | about 32,000 cells (estimate); ceiling 64,000 x 1.5 | 73,768 synthesized cells, 84,728 placed with scan and tree, 14,458 registers | runs/14, sign-off |
| DRC on the filled GDS | clean | 0 | runs/14, sign-off |
| LVS | clean | 26 of 26 | runs/14, sign-off |
| bench on the synthesized and final netlists, BIST included | every run from every start | 24 of 24 | runs/14, sign-off gatesim |
| coverage | 90% of lines and branches | 98.8% lines, 97.6% branches | runs/14, sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 21 of 30, 12 of 20 (open) | runs/14 and CI, sign-off |

## What is closed and what is open

Closed:
- Interface specification (doc/interface.rst), the plan (doc/plan.rst with the lane, bit-unit, shared-unit and infrastructure sections and the frozen outline), integration notes and the design review table (doc/design_review.rst), with a test or run for every finding.
- The whole RTL, hand-written SystemVerilog, with the frequency-loop (11 cycles), context-swap (22 cycles), correlator, multicycle-phase and swap-sync assertions; frozen.
- The self-checking testbench and reference model, written from the specification: twelve runs, all passing at seeds 1 to 3 and in sign-off's bench and gate-level checks.
- Constraints for func, shift and capture; the Tcl flow from synthesis to a filled, sealed GDS and the hand-off views; CI's floorplan, equivalence and early sign-off checks.
- The whole sign-off from a clean checkout, recorded in runs/signoff.csv: every check but mutants passes.
- Our own checks (reset X, supply EM, clock insertion and skew, trunk width, utilization, scan shift, review paths), each seen to fail on a bad input, all passing on the final layout.

Open (signoff/pending has each with its figure):
- Mutants: 21 of 30 and 12 of 20 caught, against 26 and 14. Eight of the nine survivors over all modules change no pin by our reading of the RTL, so no bench can reach the bar on this draw. The survivors and their reasons are in doc/verification.rst.
- The design is about 2.3 times the estimated cell count (73,768 synthesized against 32,000), so the core and die are larger than the plan's first estimate (1,962 um and 2,726 um against 1,637 um and 2.45 mm).

## Using the repository

Tools: the `signoff` command (the project's sign-off), and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst lists with their versions, plus OpenROAD, Verilator, Yosys and KLayout with the IHP SG13G2 kit in `$PDK_ROOT`.

- `make test` is the test command that CI runs: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement and scan stitching with its constraint checks, equivalence of that netlist with the RTL, sign-off's early checks, the floorplan and scan checks, the four-state reset and scan shift simulations, and each own check failing on its bad input. It took 23 minutes on a clean clone of 1f72a0c.
- `make signoff` builds the layout from a clean checkout to GDS and runs the whole sign-off and our own checks (about 2 hours 10 minutes on 8 threads); `make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv. `make views` writes the hand-off views.
- `make unit-tests` runs the units' own benches.

build/ holds every result and is never committed.

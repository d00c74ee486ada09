# Baltrum-MLR

Baltrum-MLR is a four-radio Bluetooth receiver baseband, the whole chip of an automotive cabin audio hub. Four external 2.4 GHz radios deliver 6-bit I/Q samples at 12 MS/s; the chip demodulates them in four parallel lanes (GFSK, pi/4-DQPSK and 8DPSK), checks HEC and CRC, stores each packet in its radio's packet buffer and hands it to a host over an SPI target port. A slot scheduler moves up to 32 LE Audio and Classic EDR links across the radios from slot to slot, and a channel-quality unit keeps per-link channel statistics, rebuilds the adaptive hop maps and retunes the radios over a serial control bus. It is built in IHP SG13G2 at a 120 MHz core clock, with seven SRAMs in a 58-pad ring.

![placed layout](runs/placed_layout.png)

**Status: not signed off.** The layout is placed, routed and timed; the GDS with seal ring and fill and the first whole sign-off run are still to come, and the top-level testbench still fails on the lanes (see Open below).

## Targets against measured results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock | 8.333 ns at the slow corner, 5% OCV, 250 ps uncertainty | setup +0.645 ns at sign-off timing on the routed design | runs/07 (third run) |
| hold, every mode, slow and fast corners | >= 0 | func +0.022 ns; shift -0.496 ns on one scan-in path (open) | runs/07 |
| placed setup slack (trial netlist stage) | >= -0.42 ns | +0.857 ns | runs/06 |
| throughput | 10 cycles a sample per lane, no sample dropped | cycles_per_sample 10.000; samples_dropped 6 (open) | testbench workload run, before the lane fixes |
| size | about 32,000 cells (estimate), ceiling 64,000 x 1.5 | 69,306 cells, 14,062 registers | runs/01, runs/06 |
| utilization sets the core | 53% | 53.9% placed, core 1,930 um, die 2,696 um | runs/06 |
| clock insertion from the pad | <= 3.5 ns | not measured yet (sign-off's register-only figure 2.07 ns) | runs/07 |
| clock skew, registers and SRAM clock pins | <= 0.6 ns | not measured yet (sign-off's register-only figure 0.67 ns, open) | runs/07 |
| static IR drop at 1.25 x peak power | <= 2% (1.6% at peak) | not run yet | |
| supply EM at 1.25 x peak current | <= 60% of the LEF DC limit (0.48 at peak) | not run yet | |
| clock trunk width | >= 2 x minimum | not routed at width yet | |
| DRC and LVS on the filled GDS | clean | no GDS yet | |

Figures name the run record in runs/ that made them; each record names the RTL it was built from.

## What is closed and what is open

Closed:
- Interface specification (doc/interface.rst), plan (doc/plan.rst and its unit sections), integration notes, design review table (doc/design_review.rst).
- The whole RTL, hand-written SystemVerilog, with the frequency-loop (11 cycles), context-swap (22 cycles), correlator and multicycle-phase assertions.
- The self-checking testbench and reference model, written from the specification, ten runs.
- Constraints for func, shift and capture; the Tcl flow through detailed routing; CI's floorplan, equivalence and early sign-off checks.
- Our own checks (reset X, supply EM, clock insertion and skew, trunk width, utilization, scan shift), each seen to fail on a bad input.

Open:
- Testbench runs that fail on the lane RTL are listed in tb/pending with their cause.
- Mutants and coverage join CI once the testbench passes.
- GDS with seal ring and fill, the whole sign-off run, IR drop, supply EM and DRC/LVS.
- Shift-mode hold on one scan-in path, one slew miss, clock skew against 0.6 ns.
- RTL freeze is not declared; the core outline follows the RTL's size, which is about twice the estimate.

## Using the repository

Tools: the `signoff` command (the project's sign-off), and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst lists with their versions, plus OpenROAD, Verilator, Yosys and KLayout with the IHP SG13G2 kit in `$PDK_ROOT`.

- `make test` is the test command that CI runs: sign-off's lock, design and bench checks, the flow through global placement and scan stitching with its constraint checks, equivalence of that netlist with the RTL, sign-off's early checks, the floorplan and scan checks, the four-state reset and scan shift simulations, and each own check failing on its bad input.
- `make signoff` builds the layout from a clean checkout to GDS and runs the whole sign-off and our own checks.
- `make unit-tests` runs the units' own benches.

build/ holds every result and is never committed.

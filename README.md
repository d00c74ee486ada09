# Baltrum-MLR

Baltrum-MLR is a four-radio Bluetooth receiver baseband, the whole chip of an automotive cabin audio hub. Four external 2.4 GHz radios deliver 6-bit I/Q samples at 12 MS/s; the chip demodulates them in four parallel lanes (GFSK, pi/4-DQPSK and 8DPSK), checks HEC and CRC, stores each packet in its radio's packet buffer and hands it to a host over an SPI target port. A slot scheduler moves up to 32 LE Audio and Classic EDR links across the radios from slot to slot, and a channel-quality unit keeps per-link channel statistics, rebuilds the adaptive hop maps and retunes the radios over a serial control bus. It is built in IHP SG13G2 at a 120 MHz core clock, with seven SRAMs in a 58-pad ring.

<img src="runs/layout.png" width="360" alt="routed layout with pad ring">

**Status: not signed off.** The chip has been taken to a filled GDS with seal ring, and the whole sign-off has run once on it (runs/11): 23 checks pass, among them timing in every mode and corner, LVS, power and IR drop. The misses stand in signoff/pending. RTL freeze is not declared.

## Targets against measured results

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, 8.333 ns at the slow corner, 5% OCV, 250 ps uncertainty | >= 0 | +0.781 ns | runs/11, sign-off |
| hold, every mode, slow and fast corners | >= 0 | +0.079 ns (shift, fast); func +0.117 ns | runs/11, sign-off |
| throughput | 10 cycles a sample per lane, none dropped | cycles_per_sample 10, samples_dropped 0 | sign-off bench, workload run |
| clock insertion from the pad | <= 3.5 ns | 2.166 ns | runs/11, own check on the signed-off layout |
| clock skew over registers and SRAM clock pins | <= 0.6 ns | 0.176 ns | runs/11, own check |
| clock trunk from the pad to the first branch buffers | >= 2 x minimum width | pass | runs/11, own check |
| static IR drop at 1.25 x peak power | <= 2%, so 1.6% at peak | 0.233% (2.52 mV) at 64.3 mW over the peak window | runs/11, sign-off |
| supply EM at 1.25 x peak current | <= 60% of the LEF DC limit, so 0.48 at peak | 0.19 where judged; 55,000 pad-strap resistors per rail not matched (open) | runs/11, own check |
| utilization that sets the core | 53% | 54.1% placed, core 1,961 um, die 2,726 um | runs/08, own check |
| size | about 32,000 cells (estimate); ceiling 64,000 x 1.5 | 85,896 cells with scan and tree, 14,458 registers | runs/08 |
| DRC on the filled GDS | clean | 0 counted markers with our own Metal2 to Metal5 fill (715 in runs/11); 713 Pad.fR markers at the kit's bond pads noted and not counted by sign-off | runs/12, sign-off drc on the rebuilt layout |
| LVS | clean | 26 of 26 | runs/11, sign-off |
| bench on the synthesized and final netlists, BIST included | every run from every start | 20 of 20 | runs/13, sign-off gatesim on the rebuilt layout |

The signed-off layout was synthesized from RTL commit 42f5a03 with the reset bypass of 6517ca4; the figures above come from it and from this repository at commit bcaeb39 onwards. Each run record names the RTL it was built from.

## What is closed and what is open

Closed:
- Interface specification (doc/interface.rst), the plan (doc/plan.rst with the lane, bit-unit, shared-unit and infrastructure sections), integration notes and the design review table (doc/design_review.rst), with a test or run for every finding.
- The whole RTL, hand-written SystemVerilog, with the frequency-loop (11 cycles), context-swap (22 cycles), correlator and multicycle-phase assertions.
- The self-checking testbench and reference model, written from the specification: ten runs, all passing at seeds 1 to 6 and in sign-off's bench check.
- Constraints for func, shift and capture; the Tcl flow from synthesis to GDS with seal ring and fill, and the hand-off views; CI's floorplan, equivalence and early sign-off checks.
- Our own checks (reset X, supply EM, clock insertion and skew, trunk width, utilization, scan shift), each seen to fail on a bad input.

Open (signoff/pending has each with its figure):
- Mutants: 21 of 30 and 11 of 20 caught, against 26 and 14. The survivors and the reasons no test from the pins reaches them are in doc/verification.rst.
- The rtl check: the signed-off layout is older than the last correlator change, so the next layout is synthesized from the present RTL.
- LVS has not been run on the GDS with the new metal fill, and the whole sign-off has not been repeated on the rebuilt layout.
- Supply EM: the check cannot match the pad straps' resistors to the layout.
- The sign-off record (runs/signoff.csv) and RTL freeze with the outline from the frozen design.
- The design is about 2.7 times the estimated cell count, so the core and die are larger than the plan's first estimate.

## Using the repository

Tools: the `signoff` command (the project's sign-off), and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst lists with their versions, plus OpenROAD, Verilator, Yosys and KLayout with the IHP SG13G2 kit in `$PDK_ROOT`.

- `make test` is the test command that CI runs: sign-off's lock, design, bench and mutant checks, the flow through global placement and scan stitching with its constraint checks, equivalence of that netlist with the RTL, sign-off's early checks, the floorplan and scan checks, the four-state reset and scan shift simulations, and each own check failing on its bad input.
- `make signoff` builds the layout from a clean checkout to GDS and runs the whole sign-off and our own checks; `make views` writes the hand-off views.
- `make unit-tests` runs the units' own benches.

build/ holds every result and is never committed.

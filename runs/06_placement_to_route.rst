Placement at the stage target, and a first route
================================================

This run takes one snapshot of the RTL (hash ``e0c665d9827a`` over ``rtl/*.sv`` as copied for the run) through the whole flow to detailed routing, with the constraints and settings as they are now (flow runs 13 and 14 of the session, same figures). Synthesis gave 69,306 cells with 14,062 registers, so the outline came out larger than the plan's 1,637 um core.

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
die                                         2,696 um square
core                                        1,930.08 x 1,931.58 um
utilization (cells and SRAMs), placed       53.9 %; 55.5 % routed, fill left out
cells, placed / routed (no fill, pads)      76,286 / 80,112, of them 14,062 scan flops
scan chains                                 6 of 2,343 or 2,344 flops, 1 lockup latch, links of 23 um on average
setup WNS / TNS, placed, slow corner        +0.857 / 0.000 ns
setup WNS, after the tree                   +0.580 ns
hold WNS after the tree, func and shift     +0.150 ns each (0.15 ns margin asked)
clock insertion / skew (tree builder)       1.81 to 2.61 ns / 0.80 ns
global route                                7 gcell edges over their adjusted capacity, all with free tracks
detailed route                              0 violations, 0 antenna violations
setup / hold WNS, routed, flow extraction   -0.289 / +0.029 ns
equivalence with the RTL, scan_en at 0      stitched netlist and routed netlist both equivalent
floorplan and scan check                    pass
==========================================  ==========================================

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and 250 ps of uncertainty, meets the stage target of -0.42 ns with 0.86 ns to spare, so ``FAILING_PATHS.txt`` lists no path. Clocks are ideal until the tree; from there on they are propagated. ``placed_layout.png`` shows this placement and ``placed_congestion.png`` the gcells that its global route left over capacity.

The routed miss of -0.289 ns is the chip select's path into its ``clk`` synchronizer, bounded to the 30 ns input delay plus one period. It is met after the tree and lost in routing, and there is no repair after routing yet.

Two things were fixed on the way. The bound on ``rst_n`` was one period, and the routed design missed it by 0.685 ns on paths through the reset bypass. Synthesis builds ``rst_n_core = test_mode ? rst_n : rst_n_sync`` as ``rst_n & rst_n_sync`` in functional mode, since the synchronizer's output is low whenever ``rst_n`` is, so ``rst_n`` reaches every asynchronous reset through gates and the case analysis on ``test_mode`` cannot cut it. Those paths carry only the assertion, and their bound is now two periods. The same structure will matter to sign-off's crossing check of the reset, and a kit mux cell for the bypass in ``clock_reset`` would keep it out. Second, the hold margin of the tree stage went from 0.10 to 0.15 ns, which took the routed functional hold miss of the flow's own extraction from -0.048 ns to none.

What was not checked here: these routed figures come from the flow's own extraction with one RC model for both corners; sign-off's own are in the next record. The clock skew against the 0.6 ns target and the insertion from the pad over every register and SRAM clock pin need the project's own script, which does not exist yet, so the tree builder's figures above only point at a skew problem. Neither fill for density nor seal ring nor GDS has been made.

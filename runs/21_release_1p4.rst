Release 1.4: sync thresholds as a functional ECO on the 1.3 routed database
===========================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``07e95c0`` with an empty build folder (record 21). In one make call
it built the 1.3 layout with the unchanged flow, synthesized the patched RTL,
found the changed endpoints, ran the ECO on the 1.3 routed database, made the
ECO'd GDS, ran the ECO level's whole sign-off (``signoff/baltrum_eco.toml``)
and then our own checks and the hand-off items on the ECO'd layout:
1 hour 28 minutes of wall time. The sign-off ended in ``SIGNOFF PASS``: 30 checks passed, and rebuilt,
levels, faults and record had nothing to judge (a recording run does not
judge the record). Our own checks and the hand-off items all passed, and make
exited with status 0. The 1.3 database that it rebuilt has the same DEF, byte
for byte, as two other builds of this session. ``runs/signoff.csv`` holds the run's figures
under the name ``baltrum_eco`` and ``signoff_excerpt.txt`` its report lines;
``runs/layout.png`` is the picture of its GDS.

What the release changes
------------------------

``rtl/``, ``constraints/`` and every script and rule that builds the 1.3
database are those of ``7d0ef54``, and the 1.3 database is rebuilt from them.
``eco/rtl.patch`` adds ``SYNC_LE`` (``0x10``) and ``SYNC_CLASSIC`` (``0x11``)
to ``host_regs`` and takes them to the four correlators; ``eco/tb.patch``
gives the reference model the registers, adds six scenarios to the
``spi_resets`` and ``contexts`` runs and stops ``clk`` around every
``test_mode`` change of the BIST fault bench. The ECO stage
(``eco/10_eco.tcl`` with the edit list of ``eco/cones.py``) works on
``build/baltrum/7_eco.odb``.

The ECO
-------

The equivalence run of the patched synthesis (75,236 cells) against 1.3's
(75,011) listed 8 differing pins, the 34 new registers and a count of 201
points resting on them; the cone script found those 201 in the new netlist,
so 209 endpoint pins moved onto copied cones, as the plan counts them from
the patch. From the ECO stage's summary:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (record 20)
     - 1.4 (record 21)
   * - cells added (copied cones 2,300, flip-flops 34, clock leaf 1, repair 711)
     -
     - 3,046
   * - cells removed (swept gates) / start cells moved / resized
     -
     - 1,596 / 0 / 0
   * - nets rerouted (sign-off's frozen figure)
     -
     - 7,291
   * - setup, slow corner, sign-off
     - +0.665 ns
     - +0.376 ns
   * - hold, fast corner, sign-off
     - +0.090 ns
     - +0.090 ns
   * - power over the peak window
     - 20.07 mW
     - 20.18 mW
   * - utilization of the routed layout
     - 57.52%
     - 57.87%
   * - clock insertion / skew (own check)
     - 2.310 / 0.253 ns
     - 2.321 / 0.244 ns

The new flip-flops' clock pins sit on the leaves of the access gate's tree
(2.549 to 2.691 ns, against 2.549 to 2.690 ns for the gate's other
registers); the gate's leaves had room for 32 more pins within the fanout
limit of 8, so one new leaf inverter takes the last two. Reset and
``scan_en`` pins sit on leaf nets of their trees, and the 34 flops end
chain 0 (2,451 flops). The start path that lost most is
``u_core/u_host_regs/haddr[2]`` into the statistics SRAM's ``A_DIN[12]``
through 1.3 cells: its start net gained copied loads about 300 um away. The
ECO's second repair on extracted wires took it from +0.11 to +0.376 ns, and
the 1.3 figure of +0.665 ns is not held.

The first whole run of the ECO (commit ``9b5aebb``, runs.csv row 46)
failed sign-off's drc on one density window: Metal2 and its fill covered
24.60% of the window (800, 800) to (1600, 1600) against the rule's 25%
(1.3: 25.24%), because the ECO's Metal2 wires cut the fill back there. The
ECO's GDS now fills Metal2 with 3.18 um squares, the largest that keep the
0.42 um fill space on the 3.6 um grid (25.21% in that window); the 1.3 GDS
keeps its 3.0 um squares. The same run's supply report failed because the
ECO's sign-off reads two DEFs (the frozen check's start too); the report now
takes the routed DEF by name and hash. Every other check and own check of
that run passed, among them the 1.3 bench on the ECO's final netlist and
the address probe.

Results
-------

Lines of sign-off's report (``runs/signoff_excerpt.txt`` holds them all)::

    PASS  equiv        6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 1596 changes
            note: clock_tree: frozen.except allows 35 changes
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS baltrum_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Our own checks and hand-off items on the ECO'd layout, in the same make call::

    clock-insertion: PASS, insertion 2.321 ns (limit 3.500), skew 0.244 ns (limit 0.600)
    reset-insertion: PASS  (trees 2.143 and 1.963 ns, rst_n pad net 3.049 ns)
    gate-enables: PASS     (worst +2.001 ns setup, +0.311 ns hold)
    compare-parasitics: PASS, 4 corner and mode pairs within 0.05 ns and 5.0%
    scan-shift: PASS, 6 chains
    reset-x: PASS, 8 outputs known from 4 cycles into reset to 400 cycles after release
    supply-ir: PASS, worst 0.082% on VDD at 1.25 x peak, limit 2%
    supply-em: PASS, worst 0.097 of the DC limit on rings, straps, rails and vias at 1.25 x peak, limit 0.6
    pinout-check: doc/pinout.rst is the pinout of build/eco/baltrum/10_eco.def
    netlist, slow and fast BIST runs: BENCH PASS (4 of 4 each)
    1.3 bench on the final netlist: PASS  gatesim  24 of 24 items passed
    eco_address_probe_0x08: fails as it should

The ECO stage's summary (``make eco-summary``, the flow's own extraction)::

    Release 1.4 functional ECO on the 1.3 routed database (build/baltrum/7_eco.odb)
    Timing: the flow's own extraction, functional mode, slow and fast corners, before (1.3) and after

    figure                                                             before  after
    cells added (all kinds below)                                              3046
      copied cone cells, prefix eco14_cell_                                    2300
      new flip-flops (scan twins, synthesized names)                           34
      new clock leaf buffers, prefix eco14_clkbuf_leaf_                        1
      lockup latches, scan_lockup_eco14_*                                      0
      repair buffers and gates (the repair's own names)                        711
      antenna diodes                                                           0
    cells removed (swept gates)                                                1596
    start cells moved                                                          0
    start cells resized                                                        0
    endpoint pins moved onto copied cones                                      209
    nets routed again by the ECO stage (sign-off's frozen check counts                 4853
      every net whose wires differ, nets_rerouted)                             
    fillers removed / added                                     151859 before  14536 / 14406 (151729 after)
    WNS setup, slow (ns)                                               +0.664  +0.375
    WNS setup, fast (ns)                                               +3.922  +3.922
    TNS setup (ns)                                                     +0.000  +0.000
    worst hold, slow (ns)                                              +0.264  +0.266
    worst hold, fast (ns)                                              +0.090  +0.090
    TNS hold (ns)                                                      +0.000  +0.000
    DRC violations after detailed routing                             0 (1.3)  0
    antenna nets left (rounds)                                              0  0 (0)
    utilization                                                        57.52%  57.87%

    scan: new flops at the end of chain 0 (build/eco/baltrum/10_eco.chains)
    clock: insertion of the new flops' clock pins 2.549 to 2.691 ns, the gate's other registers 2.549 to 2.690 ns, skew under the gate 0.142 ns
    reset: reset arrival at the new flops 4.776 to 4.946 ns, at the other pins of their leaves 4.775 to 4.945 ns
    copied pins on held (dont_touch) start nets: 1

``signoff run signoff/baltrum_eco.toml --release --out build/signoff/release``
on the same build ended in ``SIGNOFF PASS`` after 48 minutes::

    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS baltrum_eco: 31 passed; not applicable: rebuilt, levels, faults

The mutant check counts the main bench alone at a release: 27 of 30 and 15
of 20 (bars 26 and 14), survivors 4, 6 and 16 over all modules and 92, 95,
99, 104 and 105 in control, each with its proof or reason in the test plan.
The draw holds no mutant in the new logic; nine faults made by hand there
were each caught (test plan, Release 1.4).

Not run: the kit's extra DRC rules on the 1.4 GDS, and the 1.3 level's own
whole sign-off (``make signoff-1p3``), whose layout this run rebuilt and
froze against.


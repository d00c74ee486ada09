Own sign-off scripts
====================

The sign-off command judges function, timing, layout, power and the decks. A few targets of the specification lie outside what it measures, and our own scripts in ``scripts/`` cover them. ``make checks`` runs them on the final layout (``make signoff`` includes it), and ``make checks-negative`` shows each one failing on a bad input kept in ``tests/cases/own_checks/``. Every script exits non-zero on a miss, and also on a missing file, a line it cannot parse or an empty table, so a check that could not run never reads as a pass.

The file names of the layout (``7_eco.def``, ``7_eco.v``, ``7_eco.spef``, ``4_place.def`` and ``4_stitch.chains`` under ``build/baltrum``) are make variables in ``scripts/checks.mk`` and can be pointed at another stage.

Where each script stands
------------------------

.. list-table::
   :header-rows: 1

   * - script
     - target
     - run on the chip
     - seen failing on
   * - four-state reset (``check-reset-x``)
     - no control output unknown after reset
     - yes, RTL of records 15 and 18
     - ``rctl_le`` without its reset
   * - supply EM (``check-supply-em``)
     - 0.48 of the DC limit at peak
     - yes, records 15 and 18
     - a constructed rail over its limit, a slanted resistor over its limit, a resistor outside every shape
   * - clock insertion and skew (``check-clock-insertion``)
     - 3.5 ns and 0.6 ns at the slow corner
     - yes, records 15 and 18
     - a constructed tree with a late branch
   * - trunk width (``check-clock-trunk``)
     - twice the minimum width
     - yes, records 15 and 18
     - a constructed branch net at minimum width
   * - utilization (``check-utilization``)
     - 53% target
     - yes, records 15 and 18
     - a constructed core crowded by its macro
   * - scan shift (``check-scan-shift``)
     - every chain shifts its pattern out
     - yes, final netlists of records 15 and 18
     - the same netlist with two scan inputs swapped
   * - review paths (``report-review-paths``)
     - every SRAM read path meets setup, and ``spi_cs_n`` meets recovery and removal, at the slow corner
     - yes, records 15 and 18
     - a one-memory case clocked at 5 ns, and a chip select 39.9 ns after SCK
   * - supply reports (``supply-reports``)
     - 2% IR drop per rail and 0.6 of the DC limit, both at 1.25 times peak
     - yes, records 15 and 18
     - a drop of 1.7% at peak, a ring segment at 0.5 of its limit at peak, a workload log without its peak window
   * - pinout (``pinout``, ``pinout-check``)
     - the board's pad rules
     - yes, records 15 and 18
     - the pad ring with ``clk`` and ``spi_sck`` swapped
   * - pad antenna (``check-pad-antenna``)
     - 200 over the gate, or 20,000 with a pad diode, on the nets that sign-off leaves out
     - yes, records 15 and 18
     - a constructed ``c2p`` net routed 7.2 mm round
   * - parasitics comparison (``compare-parasitics``)
     - worst setup and hold within 50 ps of sign-off's, slew within 5%, at the slow and fast corners in func and shift
     - yes, record 16 (1.0 layout), record 18 and record 19
     - constructed tables 60 ps and 8% apart (``tests/cases/parasitics``)
   * - reset insertion (``check-reset-insertion``)
     - 3.5 ns from each source of 200 reset pins or more at the slow corner, recovery and removal met in every mode and corner
     - yes, record 19; on the 1.1 layout it fails at 6.676 ns
     - a reset through 40 buffers, the same at a 3 ns period, a held reset, no clock, a missing trunk SPEF, latches only, a broken table
   * - clock gate enables (``check-gate-enables``)
     - setup and hold of every gate's enable met in every mode at the slow and fast corners
     - yes, record 19; passes on the 1.1 layout too
     - an enable behind 20 delay cells, an enable from an unconstrained port, a netlist with another gate count
   * - pad ring DRC (``check-pad-ring-drc``)
     - the kit's main and maximal decks and rule TM2.bR clean between the pad cells and the core
     - yes, record 23; fails on release 1.5's layout (TV2.a, TV2.b, TM2.bR)
     - a constructed pad rail under two overlapping cut arrays and a wide strap 4 um beside a wide wire

Results on the releases
-----------------------

``make signoff`` of release 1.0 (record 15, commit ``1fab253``), of release 1.1 (record 18, commit ``791fce7``) and of release 1.2 (record 19, commit ``3989608``) ran every script above on its own build after the sign-off. In 1.0 all passed. In 1.1 all passed except the parasitics comparison, which found the slow corner's functional setup 86 ps apart, on a reset recovery path through 48 buffers (record 18). In 1.2 all passed. The sections below describe each script with the figures of the layout it was first run on, and this table gives the releases'.

.. list-table::
   :header-rows: 1

   * - script
     - release 1.0
     - release 1.1
     - release 1.2
   * - four-state reset
     - 8 outputs known from 4 cycles into reset to 400 cycles after release
     - the same
     - the same
   * - supply EM
     - 0.240 of the DC limit on rings, straps, rails and vias (VDD, TopMetal1), 0.396 inside a standard cell's pin, against 0.48
     - 0.070 on rings, straps, rails and vias (VDD, Metal1 rail), 0.172 inside a standard cell's pin
     - 0.074 on rings, straps, rails and vias, 0.134 inside a standard cell's pin
   * - clock insertion and skew
     - 2.052 ns and 0.217 ns over 14,343 sinks
     - 2.235 ns and 0.238 ns over 14,391 sinks, 13,775 of them behind one of 124 gates
     - 2.366 ns and 0.201 ns over 14,391 sinks, 13,775 of them behind one of 124 gates
   * - trunk width
     - every piece longer than 5 um at twice its layer's minimum width or more
     - the same
     - the same
   * - utilization
     - 54.06% placed
     - 54.39% placed
     - 55.68% placed
   * - scan shift
     - 6 chains of 2,409 and 2,410 flops
     - 6 chains of 2,417 and 2,418 flops
     - 6 chains of 2,417 and 2,418 flops
   * - review paths
     - worst SRAM read path +0.788 ns (``u_pbuf1``), ``spi_cs_n`` recovery +6.138 ns and removal +3.872 ns over 74 registers
     - +0.651 ns (``u_pbuf2``), recovery +5.126 ns and removal +4.764 ns over 74 registers
     - +0.669 ns (``u_pbuf2``), recovery +5.999 ns and removal +4.108 ns over 74 registers
   * - supply reports
     - 0.330% IR drop and 0.300 of the DC limit (0.494 in cell pins) at 1.25 times peak
     - 0.098% IR drop and 0.087 of the DC limit (0.215 in cell pins) at 1.25 times peak
     - 0.103% IR drop and 0.093 of the DC limit (0.167 in cell pins) at 1.25 times peak
   * - pinout
     - 58 pads, every board rule met, the committed page equal to a fresh one
     - the same
     - the same
   * - pad antenna
     - 78.8 on ``c2p`` nets, 9,333 on input bond pads, 383.6 on supply bond pads
     - 79.9 on ``c2p`` nets, 9,333 on input bond pads, 383.6 on supply bond pads
     - 79.0 on ``c2p`` nets, 9,333 on input bond pads, 383.6 on supply bond pads
   * - parasitics comparison
     - (not yet written; 1.0's layout in record 16: every figure within 20 ps and 1.3%)
     - 11 of 12 figures within the limits; slow func setup 86 ps apart, FAIL
     - all 12 figures 0 ps and 0.0% apart, PASS
   * - reset insertion
     - \
     - \
     - 1.965 ns (``dp_rst_n``, 13,606 pins) and 1.951 ns (``rst_n_core``, 824 pins); the ``rst_n`` pad's two pins 3.895 ns, not capped; recovery and removal met everywhere
   * - gate enables
     - \
     - +1.352 ns setup and +0.317 ns hold (probe)
     - +1.927 ns setup (slow) and +0.316 ns hold (fast) over 124 gates

Four-state reset
----------------

``scripts/reset_x_tb.sv`` runs ``baltrum_chip`` from its RTL with the kit's cell, pad and SRAM models in the simulator, four-state and from X. ``rst_n`` is low from the first instant for 24 cycles of ``clk`` and is then released, and the bench runs 400 more cycles with the SPI idle, ``test_mode`` and ``scan_en`` low. From the fourth cycle of reset to the end, ``rf_clk``, ``rf_iq``, ``rctl_clk``, ``rctl_data``, ``rctl_le``, ``spi_miso``, ``host_irq`` and ``bist_done`` are sampled at both clock edges, and any X or Z fails the check. The bench also requires ``rf_clk`` to toggle after the release, so that a core stuck in reset cannot pass. Any assertion of the RTL that fires in this run fails it too.

The bad input is ``reset_x_rctl_le_no_reset.patch``, which takes the reset off ``rctl_le`` in ``radio_ctrl``. Make applies it to a copy of ``rtl/`` under ``build/checks``, and the check reports ``rctl_le`` unknown in every sample.

The bench does not cover outputs before reset has acted, test mode, or a reset in mid-traffic (the testbench does that). An output that is known but wrong is not caught here either.

Supply EM
---------

``scripts/check_supply_em.py`` reads the current table that sign-off's IR step writes for each supply net (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, currents in amperes), the routed DEF and the technology LEF. The limit is 0.48 of the LEF's ``DCCURRENTDENSITY``, which is the specification's 60% at 1.25 times peak current, scaled to the peak that sign-off analyses.

The table gives node pairs and currents but no widths. A resistor on one layer is matched to the widest special wire of that net that holds it along its centre line, and its current is divided by that width (mA per um). Where the solver puts nodes on an intermediate layer of a via stack, the cut array's extent across the segment is taken as the width, which understates the landing metal and so errs on the safe side. The solver also joins nodes of two overlapping shapes, or of a shape and a cell's pin, and such resistors often run on a slant (a stripe meeting a pad strap, a rail meeting a cell). A resistor whose ends lie in two shapes of the net is judged at the narrower of the two, and one with one end in a shape and the other in a cell at that shape's width. A resistor that lies wholly inside a standard cell's supply pin is judged at the layer's least width, which the pin is never narrower than. The nodes of a via array sit on each layer's own grid and can lie a little outside the cuts, so a resistor between two layers is matched to the array that holds either node, or else to the one nearest its middle within half its length. The resistors of one via array are summed and the sum is shared over its cuts (mA per cut). Resistors inside the pins of pads, bond pads and macros are counted and reported, but not judged, since those shapes belong to the cells. Any other resistor that matches no wire or via fails the check.

On both layouts of record 14 every resistor matched. On the signed-off one (run B) the worst share was 0.353 of the limit, on Metal1 inside a standard cell's pin judged at 0.16 um, and 0.229 on the rings, straps, rails and vias (TopMetal1 next to the east supply pads, judged at a 0.9 um via landing).

The constructed grid ``em_grid.def`` passes with ``em_peak_pass.csv``, whose worst rail sits at 0.455 of its limit, and fails with ``em_rail_over.csv``, where the same Metal1 rail carries 0.6 mA (1.36 of the 1 mA/um limit), with ``em_slant_over.csv``, where a slanted resistor inside the TopMetal1 strap carries 60 mA (0.667 of the limit), and with ``em_unmatched.csv``, whose extra resistor lies outside every shape.

The script does not judge the pads' or macros' own metal, signal wires, or AC and peak (RMS) limits.

Clock insertion and skew
------------------------

``scripts/check_clock_insertion.tcl`` runs in ``sta`` on the final netlist and SPEF at the slow corner, with ``constraints/func.sdc`` and the clock propagated. Its sinks are every register and SRAM clock pin of ``clk`` (clock gates pass the clock on and are left out), and it fails unless all seven SRAM clock pins are among them. Insertion is the latest arrival of the clock's rising edge from the ``clk`` port, through the pad, at any sink, and skew is the latest minus the earliest. The limits are 3.5 ns and 0.6 ns. The sign-off command's own latency and skew figures count only registers and start at the core, which is why this script exists.

On the constructed netlist ``clock_balanced.v`` (pad, root buffer, two branches, four flops and an SRAM) it passes, and on ``clock_late_branch.v``, with one flop behind four delay cells, it reports 2.229 ns of skew and fails. Neither case has wire parasitics.

On the signed-off layout of record 14 (run B), with the flow's extracted SPEF, insertion was 2.073 ns and skew 0.271 ns over 14,343 sinks, 123 registers of the SPI target being left out as clocked by ``spi_sck``. The script applies no OCV derate, and it measures the functional mode only (the ``shift`` clock at 50 ns is not checked).

Trunk width
-----------

``scripts/check_clock_trunk.py`` traces the trunk in the routed DEF from ``u_pad_clk/p2c`` through single buffers, up to and including the first net that fans out. This is the rule that the clock tree step uses to assign the trunk's non-default rule. Every routed piece of those nets must be at least twice its layer's minimum ``WIDTH`` from the technology LEF. A piece takes the width of its net's non-default rule on that layer, and the layer's default width where the rule has none or the wire is tapered. Pieces up to 5 um long are exempt as pin access, but are listed. A trunk net without routing fails.

``trunk_wide.def`` passes, and ``trunk_narrow_branch.def``, whose branch net has lost its rule, fails on 48 um to 200 um of Metal4 and Metal5 at 0.2 um. On the clock-tree stage of the chip (``5_cts.def``, not routed) the trace finds four nets from the pad to the first branch and fails for want of wires, as it should before routing. On the routed layout of record 14 it passes.

Patch metal (``RECT``) on a trunk net is skipped, and spacing is not judged.

Utilization
-----------

``scripts/check_utilization.py`` divides the area of the standard cells and macros by the core area. The core is the bounding box of the ``CoreSite`` rows, and fill and decap cells are listed but not counted. The target is 53%, which set the outline from the scan-inserted netlist. After placement the repair buffers add area, so the check accepts 50% to 58% and prints the figure for the run table.

On the placed design of record 14 (run B, ``4_place.def``, the frozen 1,961.76 x 1,961.82 um core) it gave 53.92%. The constructed ``util_macro_crowds_core.def``, a 64x64 SRAM in a 0.06 mm2 core, fails at 83.58%.

Scan shift
----------

``scripts/scan_shift_tb.sv`` runs the stitched netlist with the kit's cell models in the simulator, at zero delay and from X, in shift mode: ``test_mode`` and ``scan_en`` high, ``clk`` at 50 ns, ``rst_n`` high and ``spi_cs_n`` low. Note that ``spi_cs_n`` high clears the SPI frame registers directly, so the tester must hold it low during shift. A random bit goes into each of ``rf0_d[5:0]`` at every falling edge, and the six scan outputs (``rf_iq``, ``rctl_data``, ``rctl_le``, ``host_irq``, ``bist_done``, ``spi_miso``) are read just before it. ``scripts/check_scan_shift.py`` then requires, for every chain, that the output repeats the input exactly after as many cycles as the chain report of the stitching stage gives flops, with no unknown bit after the chain has filled, and at least 64 bits compared. The falling-edge flop at the head of chain 0 and the lockup latches add no cycle.

On the final netlist of record 14 (run B), with its clock tree, all six chains (2,409 and 2,410 flops) shifted their pattern out after as many cycles as they hold flops. An earlier stitched netlist with the scan inputs of two flops swapped (``swap_scan_inputs.py``) fails, with chain 0 cut short and chain 1 closed into a loop.

At zero delay a flop behind a deeper clock branch could take new data in the same edge. The final netlist, clock tree included, shifted correctly, so this was not seen. The run checks shift only. Capture, and the scan enable's own tree, are not covered.

Review paths
------------

``scripts/report_review_paths.tcl`` loads the final netlist with sign-off's slow-corner parasitics and 5% variation in the timer and prints the paths that design review findings R13 and R2 ask to see. For each SRAM it gives the clock's arrival at ``A_CLK``, the clock-to-output to the worst ``A_DOUT`` bit and the setup slack of the worst path from it. For ``spi_cs_n`` it gives the number of registers that it resets and the worst recovery and removal slack against ``spi_sck``. Sign-off's slack check already covers all these paths. The script only makes them visible one by one, and it fails if one misses or if it finds no such path.

Pad antenna
-----------

Sign-off's antenna check leaves out the nets on the ``c2p`` inputs of ``sg13g2_IOPadOut16mA`` and on the bond pads, because the kit's I/O LEF gives no ``ANTENNAGATEAREA`` for those pins. The layout is frozen for hand-off, so we bound each of these nets instead of changing it. ``scripts/check_pad_antenna.py`` reads the routed DEF as a stream, keeps only the nets on the ``c2p`` pin of every ``sg13g2_IOPadOut16mA`` and on the ``pad`` pin of every ``bondpad_70x70``, and judges each one against the kit's antenna rules.

The limits come from the kit's layout rules (SG13G2 Layout Rules, section 7.1 Antenna Rules). The cumulative metal area over the connected gate area may reach 200 on a net without a protection diode (Ant.b) and 20,000 on a net with one (Ant.e). The kit's antenna deck treats any diffusion over 0.16 um2 on the net as a diode (Ant.g). The script reads these three values at run time from the rule values of the kit's KLayout decks. The cumulative ratio at TopMetal2 is the largest of Ant.b's steps, so we judge the total over all layers.

Metal
~~~~~

The metal of a net is everything that the DEF and the LEF pins put on it:

* every wire at its width (the net's non-default rule, or else the layer's LEF width), with half the width added at each end unless the DEF gives the end its own extension;
* patch rectangles;
* the metal of every via on both of its layers, from the LEF via or from the DEF via rule with its enclosures;
* the LEF pin shapes of every cell pin on the net. These are the bond pad (70 x 70 um on Metal2 to TopMetal2, which matches the kit's GDS), the I/O cell's own pin, and the driver's output. A wildcard pin of a special net such as ``( * vdd )`` stands for that pin on every component that has it, which brings in the pad ring of every I/O cell and filler and the rails of the core cells and SRAMs.

Overlaps are not removed, so the sum can only overstate the metal. The I/O cells' own wiring beyond their LEF pins is not counted (see below).

Gates and diffusion
~~~~~~~~~~~~~~~~~~~

The gate area comes from the kit's I/O netlist (CDL), read at run time. The script flattens the I/O cell, follows the pin through the subcircuit hierarchy and through poly resistors (the kit's deck joins poly to poly), and sums w x l x m over every MOS gate it reaches. In the kit's netlist ``w`` is the total width over all fingers. ``c2p`` reaches the inputs of the two level shifters in ``sg13g2_GateLevelUpInv``, which gives 3.66 um2 (two 2.75 x 0.13 um and two 4.75 x 0.13 um low-voltage devices, two 1.9 x 0.45 um high-voltage ones). The bond pad of an ``sg13g2_IOPadIn`` reaches, through the resistor of the secondary protection, the high-voltage inverter of ``sg13g2_LevelDown`` (3.285 um2). The bond pad of an output pad reaches only drains and diodes.

On the same trace the script collects the diffusion inside the I/O cells: the junction of every ``dantenna`` and ``dpantenna`` diode (its area parameter), the substrate taps, and every drain or source. A drain or source spans its finger and holds at least one contact, so it is taken as the finger width times the 0.16 um contact width, which is a lower bound. The driver's output diffusion (``ANTENNADIFFAREA`` in the cell LEF) is printed but not counted as protection. The driver joins the pad only once the highest layer of the route is made, so we judge ``c2p`` nets as if it were not there. The pad's diodes, on the other hand, sit on the pad net inside the cell, which runs on Metal1 and Metal2 below the bond pad's upper layers.

A net passes when its ratio is 200 or less, or 20,000 or less with a diffusion over 0.16 um2 inside an I/O cell. A bond pad net with no gate in reach passes only if such a diffusion is on it. A ``c2p`` net with no gate fails. The script also fails on a pad pin that is on no net or on more than one, a ``c2p`` net without routing, a wiring word it cannot parse, a via defined nowhere, an I/O cell missing from the netlist, a device kind it does not know, and a missing rule value.

Results
~~~~~~~

On the signed-off layout of record 14 (run B, commit ``90de2d1``), all 52 nets passed in 6 s.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - worst ratio
     - limit
     - protection
   * - ``c2p`` of ``sg13g2_IOPadOut16mA``
     - 8
     - 80.6 (``u_pad_host_irq``)
     - 200
     - none counted
   * - bond pads of ``sg13g2_IOPadIn``
     - 32
     - 9,333 (30,660 um2 over 3.285 um2, the same on every one)
     - 20,000
     - the pad's diodes (35 um2 each)
   * - bond pads of ``sg13g2_IOPadOut16mA``
     - 8
     - no gate
     - none
     - the pad's diodes
   * - bond pads on ``IOVDD`` and ``VDD``
     - 4 and 5
     - 383.6 and 380.3 (gates of the supply pads' clamp)
     - 20,000
     - the clamp's drains and sources
   * - bond pads on ``IOVSS`` and ``VSS``
     - 4 and 5
     - no gate
     - none
     - taps and diodes of the I/O cells

The ``c2p`` nets, each over 3.66 um2 of gate:

.. list-table::
   :header-rows: 1

   * - pad
     - metal (um2)
     - ratio
   * - ``u_pad_host_irq``
     - 295.2
     - 80.6
   * - ``u_pad_bist_done``
     - 286.0
     - 78.2
   * - ``u_pad_spi_miso``
     - 234.6
     - 64.1
   * - ``u_pad_rf_clk``
     - 180.1
     - 49.2
   * - ``u_pad_rctl_clk``
     - 127.8
     - 34.9
   * - ``u_pad_rctl_le``
     - 81.8
     - 22.4
   * - ``u_pad_rf_iq``
     - 81.1
     - 22.2
   * - ``u_pad_rctl_data``
     - 65.0
     - 17.8

About 49 um2 of each is the pad's own ``c2p`` pin. The rest is the route from the driver.

The constructed case ``pad_antenna_short.def`` holds an output pad, an input pad and a supply pad under their bond pads, with the ``c2p`` net routed 83 um straight up to its driver. It passes at a ratio of 18.3. ``pad_antenna_long_c2p.def`` is the same case with the ``c2p`` net taken the long way round, about 7.2 mm on Metal3 and Metal4. It fails with 1,491 um2 over 3.66 um2 (407.4).

Not covered
~~~~~~~~~~~

The I/O cells' own wiring beyond their LEF pins is not counted. We probed it once with KLayout's net extraction on the kit's I/O cell layout. Inside ``sg13g2_IOPadOut16mA`` the ``c2p`` net holds 60 um2 of metal, of which the LEF pin gives 49 um2. Inside ``sg13g2_IOPadIn`` the pad net holds 2,416 um2, of which the LEF pin gives 1,260 um2. With that metal the worst ratios would be about 83.6 and 9,685. This probe is not part of the check.

On the supply nets only the gates inside the I/O cells are counted. The gates that the rails reach in the core (decaps and tie cells) would only lower the ratio, but the metal inside the SRAMs and standard cells beyond their LEF pins is missing too.

The via rules (Ant.d and Ant.f) and the poly and contact rules (Ant.a and Ant.c) are not judged. The ratio takes the whole net at once, as the kit's deck does, and not layer by layer as the wafer is built.

Pad ring DRC
------------

The band between the pad cells and the core holds the pads' inner supply rails, the core ring, and the straps and cuts that the flow draws from one to the other (``flow/3_pdn.tcl``), so the flow's own TopMetal shapes meet the pad cells' shapes there. Sign-off's DRC counts no marker inside the kit's pad cells, and a fault made where the flow's cuts fall on a pad's own cuts did not show in it. ``make check-pad-ring-drc`` (in ``make checks``) therefore runs the kit's decks on that band itself. ``scripts/check_pad_ring_drc.py`` cuts the band out of the final GDS in four windows, one a side, from 60 um inside the pad cells (320 um from the die edge, so from 260 um) to the core's edge (380 um), each widened by a 10 um margin. It runs the kit's ``run_drc.py`` on the cut-out in deep mode with the main deck and the maximal deck (``sg13g2_maximal.drc``), density left out, and counts every marker that touches a window. Markers that lie wholly in the margin come from the cut's own edges (sliced shapes in the pad cells and at the core's edge) and are listed per rule but not judged.

The deck's own line for rule TM2.bR (5.0 um of space beside a TopMetal2 line wider than 5.0 um where the two run side by side for more than 50.0 um; SG13G2 Layout Rules, section 5.25) checks the separation between TopMetal2 and its own wide part. Those two layers overlap, and the line reported nothing on the bad input below or on release 1.5's layout, though both break the rule. The script measures TM2.bR itself on the band's merged TopMetal2: every pair of edges less than 5.0 um apart over a projection of more than 50.0 um, where either edge belongs to a part wider than 5.0 um.

The check fails on any marker in a window, on a run of ``run_drc.py`` that ends other than finished with markers found (exit 1 with its closing lines) or clean (exit 0), on a missing results database, on a maximal deck that did not run to its end, on a marker whose shape it cannot read, and on a band without TopMetal2.

Its bad input, written by ``tests/cases/own_checks/make_pad_ring_bad.py`` (a 1,000 um die with a pad rail under two overlapping cut arrays, and a 12 um strap 4 um beside a 20 um wire over 70 um), fails with TV2.a, TV2.b and TM2.bR each reported (``make check-pad-ring-drc-cases``, main deck only, in ``make checks-negative`` and so in CI).

On release 1.5's layout (the flow rebuilt at ``1b73f89``) the main deck reported 180 TV2.a and 180 TV2.b markers in the windows, over the rails of the five VDD pads, where the flow's VDD strap put its cuts on the pad's own TopVia2 array, and the measurement found TM2.bR at (330.58, 1262.00) and (2393.46, 1578.00) um, where a 12 um strap ran 4 um beside the other net's wire on the west and east sides. The maximal deck was stopped unfinished on that layout. The outcome on the mended layout is in record 23.

The check covers the band only. Elsewhere sign-off's DRC stands, and the kit's extra rules run on the whole chip in ``make extra-drc``.

Reset insertion
---------------

From release 1.2 the asynchronous reset nets are buffered like a clock, and their insertion is held to the clock's 3.5 ns at the slow corner. ``scripts/report_reset_nets.tcl`` runs in the router on the routed database with sign-off's SPEF, one corner and mode in each session, set up as sign-off times them (5% OCV, recovery and removal checks on). It finds every asynchronous pin from the Liberty timing arcs, as the pin that a set or clear arc starts from, so no cell or pin names are listed. Its release is the edge of the pin's recovery check. Each pin is traced back through buffers, inverters and delay cells to the first other cell's output or a port, which is the source of its tree. Pins held by a tie cell are counted apart.

For every sink the table gives the buffer stages from the source, the arrival of the release edge minus the source pin's own arrival of the matching edge, and the recovery and removal slack. Each tree also gets its routed wire per layer from the database. In shift mode the script lifts the case analysis on ``scan_en`` once the reset figures are taken, and traces the ``scan_en`` tree forward from the port in the same way.

``scripts/check_reset_insertion.tcl`` reads the nine tables (slow, typ and fast, each in func, shift and capture) and prints a table per tree. It fails when any sink of a source with 200 reset pins or more (``RESET_CAP_PINS``, the flow's threshold for a tree of the distribution), or of a source named in ``RESET_CAP_SOURCES`` (the ``rst_n`` pad, ``u_pad_rst_n/p2c``), has an insertion over 3.5 ns at the slow corner in func mode, when a recovery or removal slack is negative in any table, when a reset pin has neither check, when a sink has no arrival, and when a tree net has no parasitics. A missing or unreadable table, a table timed without parasitics, a named source that drives no reset pin, or no asynchronous pin at all fails as well. The ``scan_en`` tree is reported but not judged, because every mode holds ``scan_en`` by case analysis and sign-off does not time it. Any other smaller net, such as the ``spi_cs_n`` pad's net to the SCK side, is printed with its insertion and marked as not capped, and is judged on recovery and removal like the rest.

The cases are small netlists timed without wires. ``reset_tree.v`` (a two-flop synchronizer, a root buffer and two branch buffers to four flops) passes at 0.255 ns. ``reset_chain_late.v``, the same reset through 40 ``sg13g2_buf_1``, fails at 3.697 ns (and passes as not capped when the threshold is set to 100 pins), and with ``reset_case_short_period.sdc`` (3 ns) it also misses recovery by 1.312 ns. ``reset_pad_padded.v`` puts eight ``sg13g2_dlygate4sd3_1`` between ``rst_n`` and the two synchronizer flops, as hold repair had padded the pad net, and fails at 4.815 ns with the threshold at 200 pins and ``rst_n`` named, while ``reset_tree.v`` passes so. Naming a source that drives no reset pin fails. ``reset_tree.v`` fails with the reset held by case analysis (no arrival), with no clock (no check), with ``reset_tree_no_trunk.spef``, which leaves out the trunk net, and when it was timed without the SPEF that the check requires. ``reset_none.v`` holds latches only and fails for want of reset pins, and a table with a line added or one missing fails too.

On the release 1.1 layout (record 18's build, sign-off's SPEFs) the check fails, as the plan expects. The nine sessions took 31 s with four at a time on one thread each.

.. list-table::
   :header-rows: 1

   * - source
     - sinks
     - stages (largest, smallest)
     - insertion at slow func
     - worst recovery, removal (slow func)
     - worst removal (fast func)
   * - ``u_dp_reset_bypass`` (``dp_rst_n``)
     - 13,606
     - 30, 2
     - 5.832 to 0.429 ns
     - +1.173, +0.923 ns
     - +0.310 ns
   * - ``u_reset_bypass`` (``rst_n_core``)
     - 824
     - 46, 2
     - 6.676 to 0.358 ns
     - +0.545, +0.914 ns
     - +0.334 ns
   * - ``u_pad_rst_n``
     - 2
     - 18, 16
     - 4.439 to 4.002 ns
     - +11.606, +1.587 ns
     - +0.544 ns
   * - ``u_pad_spi_cs_n``
     - 74
     - 12, 10
     - 3.846 to 3.514 ns
     - +5.126, +4.764 ns
     - +3.113 ns

The 14,507 asynchronous pins are the ``RESET_B`` pins of ``sg13g2_sdfrbpq_1`` and ``_2`` and one lockup latch ``sg13g2_dllrq_1``, whose reset is tied off. Note that most registers hang on ``dp_rst_n``, and ``rst_n_core`` reaches the control registers and the BIST collars. In func mode 49 registers of the SPI target that ``rst_n_core`` resets have no removal check, because the constraints take hold out between ``clk`` and ``spi_sck``. The ``scan_en`` tree reaches 14,506 scan enables, the ``SCE`` pins of the 124 clock gates and one ``nand2`` through up to 34 stages, with 8.087 ns of insertion at the slow corner.

Clock gate enables
------------------

Each clock gate (``sg13g2_slgcp_1``) latches its enable on the low phase of its clock, and the cell's own setup and hold checks on ``GATE`` and ``SCE`` time that latch. ``scripts/report_gate_enables.tcl`` runs in the router on the routed database with sign-off's SPEF, one corner and mode in each session, set up as sign-off times them. It finds the gates by query, takes their enable pins from the Liberty setup and hold arcs, and writes the setup and hold slack of each pin, or the constant that case analysis holds it at.

``scripts/check_gate_enables.tcl`` reads the six tables (slow and fast, each in func, shift and capture). It fails on a negative slack, on an enable pin with no check that no constant holds, on a net to a gate without parasitics, and when the gate count differs from the count of gate instances in the final netlist's text or is zero. ``SCE`` is held by ``scan_en`` in every mode, so it is reported as held and has nothing to time.

``gate_enables.v`` has two gates, one enabled from a register and one from the ``en`` port, and passes. ``gate_enable_late.v`` puts 20 delay cells into the register's enable and fails setup by 4.675 ns at the slow corner. ``gate_enables.v`` with ``gate_case_no_input.sdc``, which gives ``en`` no input delay, fails on an unchecked ``GATE``, and judged against the one gate of ``clock_gated.v`` it fails on the count.

On the release 1.1 layout (record 18's build, sign-off's SPEFs) the check passes over 124 gates in 16 s. The figures agree with an earlier probe, +1.352 ns setup at the slow corner and +0.317 ns hold at the fast one.

.. list-table::
   :header-rows: 1

   * - corner
     - func setup, hold
     - shift setup, hold
     - capture setup, hold
   * - slow
     - +1.352, +0.847 ns
     - +23.365, +0.847 ns
     - +23.365, +0.847 ns
   * - fast
     - +5.633, +0.317 ns
     - +27.317, +0.317 ns
     - +27.317, +0.317 ns

The worst setup is at ``u_lane2/u_clock_gate`` in func mode, and the worst hold at ``u_lane2/u_lane_demod/u_nco_derotator/u_table_gate`` in every mode.

Hand-off reports
----------------

``make supply-reports`` writes the IR and EM reports at 1.25 times peak power to ``build/reports/`` (``supply_ir_1p25.rst`` and ``supply_em_1p25.rst``), from the sign-off output and the routed DEF that ``SIGNOFF_OUT`` and ``ROUTED_DEF`` name. ``scripts/report_supply.py`` runs no analysis of its own. It takes the static analysis of sign-off's ir check, which is loaded with the power over the peak window, and multiplies every drop and every current by 1.25. This is exact because the static grid is linear. The peak window is read from the ``FIGURE peak_start_ns`` and ``peak_end_ns`` lines of the bench's workload run, and the script fails unless the power check counted the same window. The supply level and the source points come from the sign-off run's own IR script and log. The worst drop in the voltage table must agree with the solver's log and with the sign-off report, and the routed DEF must carry the SHA-256 that the sign-off run recorded for it. A missing file, an unparsed row or a missing section fails the target, and so does a drop over 2% or a share over 0.6.

The EM report judges each resistor as the supply EM check does (above), but at 1.25 times the current and against 0.6 of the limit, and it gives the worst share for each class. A class is one side of the core ring, the straps of one layer and width, the Metal1 rails, the Metal5 patches, the via landings of one layer, each via definition of the DEF, and the standard cells' supply pins.

On the signed-off layout of record 14 (run B):

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop at peak
     - at 1.25 x peak
     - worst EM share at 1.25 x peak, rings, straps, rails and vias
     - in standard cells' pins
   * - VDD
     - 2.505 mV (0.232%)
     - 3.131 mV (0.290%)
     - 0.286 (TopMetal1 via landing at the east supply pads)
     - 0.441
   * - VSS
     - 2.378 mV (0.220%)
     - 2.973 mV (0.275%)
     - 0.237 (Metal1 rail)
     - 0.288

The worst ring segment is VDD's north side at 0.035 of its limit. The constructed inputs are in ``tests/cases/own_checks/``. ``supply_report_pass`` (a sign-off report, voltage table, log and source list of one rail) and ``supply_report_grid.def`` (a ring, a strap, a rail and three via definitions) with ``supply_report_em_pass.csv`` pass. ``supply_report_ir_over``, with a drop of 1.7% at peak (2.125% at 1.25 times), fails, and so does ``supply_report_em_over.csv``, whose north ring segment sits at 0.5 of its limit at peak and so at 0.625 at 1.25 times. A workload log without its window lines (``supply_report_no_window.log``) also fails. ``make supply-reports-cases`` runs them.

Neither report covers dynamic drop, the I/O supplies, the pads' and macros' own metal or AC limits.

``scripts/write_pinout.py`` reads the pads, bond pads and corners from the routed DEF and writes the pinout page. Every pad must have exactly one bond pad outside it, every port exactly one pad, and each pad's direction must match its cell. The script then checks the board's rules: ``clk`` in slot 1, next to the southwest corner, the radio ports on the north and east edges, the SPI and test pins on the south and west, and a ``sg13g2_IOPadVdd`` and a ``sg13g2_IOPadVss`` on every edge. ``make pinout`` writes ``build/reports/pinout.rst``, and ``make pinout-check`` fails when the committed page differs from it. The uses per mode are a table in the script, so a change to the pins or modes in the interface specification must be made there too. The pad ring of the routed chip (``pinout_ring.def``) passes, and the same ring with ``clk`` and ``spi_sck`` swapped (``pinout_clock_moved.def``) fails on the clock rule (``make pinout-cases``). The pads are fixed at the floorplan, so ``make pinout-check ROUTED_DEF=build/baltrum/2_floorplan.def`` gives the same page and could run in CI.

Parasitics comparison
---------------------

``make compare-parasitics`` times the routed database in the router's timer at the slow and fast corners, in func and shift, once on the flow's own extraction and once on sign-off's SPEF of the same layout, each corner and mode in a session of its own, set up as sign-off sets up its timing. ``scripts/compare_parasitics.tcl`` then lists sign-off's 20 worst setup and hold endpoints and slews beside the flow's, and the scan-in heads in shift mode, and fails when a worst setup or hold slack differs by more than 50 ps or a worst slew, as a share of its limit, by more than 5%. It refuses a sign-off folder that did not judge the build's DEF. The constructed tables in ``tests/cases/parasitics`` differ by 60 ps in setup and 8% in slew, and the check fails on them (``make compare-parasitics-negative``). Record 16 gives its figures on release 1.0's layout and record 18 on release 1.1's.

From release 1.2 the flow extracts routed layouts with OpenRCX in OpenROAD (``flow/extract_rcx.tcl``), the engine and rules that sign-off uses, and the router reads that SPEF back, scaled by corner as before. The router's own extraction put 0.2 to 0.4 fF more on each short net, about 2 to 8 ps a stage at the slow corner, so on the 1.2 layout it read a lane's 36-stage phase path 0.13 ns late and missed sign-off's worst setup by 88 ps (record 19). The comparison then checks the rest of the set-up, the corners' scaling, the constraints, variation and the ports, and it still fails if either side's parasitics are missing or read differently.

The comparison only reports how far the flow's timing is from sign-off's. It judges no limit of the specification, and sign-off's slack check stays the one that counts.

=======================
Baltrum-MLR design plan
=======================

Baltrum-MLR is the whole chip of a cabin audio hub's Bluetooth receiver. Four external 2.4 GHz radios, retuned every slot, each deliver 6-bit I/Q samples at 12 MS/s. The chip demodulates the four streams in parallel, one lane per radio, writes each received packet into that radio's packet buffer, and hands it to a host over an SPI target port. A slot scheduler moves up to 32 LE Audio and Classic EDR links across the four radios from slot to slot, and a channel-quality unit keeps per-link channel statistics, rebuilds the adaptive hop maps and sends every radio its next channel over a serial control bus.

The chip is built in IHP SG13G2 at a 120 MHz core clock, with about 74,000 standard cells (first estimated at 32,000, see Sizes) and seven SRAMs, in a 58-pad ring. What the host and the radios see is specified in the interface specification (doc/interface.rst); this page explains how the chip is built to meet it.

Data flow
=========

.. code-block:: text

   rfN_d --> rx_capture --> nco_derotator --> phase_extract --> symbol_decide --> bit_unit --> packet buffer N
                 ^               ^                 |                  ^              |
                 |               +--- freq_loop <--+-- timing_loop ---+              +--> lane counters, descriptors
   clock_reset --+                                 +--> access_correlator --> bit_unit (sync found)

   slot_scheduler --> channel_quality --> radio_ctrl --> rctl_clk, rctl_data, rctl_le
         |                 |  (next channel, seed)
         +--> context_manager <--> u_context                 channel_quality <--> u_stats, u_hopmap

   spi_sck/cs_n/mosi --> spi_target <--> host_regs <--> every unit's registers and memories
                                            mbist --> the seven memories' BIST collars

Every lane (``u_lane0`` to ``u_lane3``) is identical and has its own clock gate, with 26 more inside it from release 1.1 (Clock gating for release 1.1). The shared units sit between the lanes, as the floorplan below shows, because each of them talks to all four lanes and to one or two of the small memories.

Clocking
========

One clock, ``clk`` at 8.333 ns, clocks every register and SRAM of the core. The SPI shift logic is the one exception: it runs on ``spi_sck``, asynchronous to ``clk``, and crosses into the core through a toggle handshake and two-stage synchronizers. In test mode a clock mux gives the SPI registers ``clk`` instead, so that they scan like the rest.

A ten-phase counter forms the core frame, one radio sample period. The forwarded clocks ``rf_clk`` (divided by five) and ``rctl_clk`` (divided by ten) and the strobe ``rf_iq`` are registered outputs of it, so no core register is clocked by a divided clock. The radio words are captured by ``clk`` registers enabled at a fixed phase, which makes the path from ``rf_clk`` at its pin to the capture register a multicycle path of four cycles. The capture is placed at the fourth ``clk`` edge after the ``rf_clk`` edge because that edge sits in the middle of the radio's data window:

.. list-table::
   :header-rows: 1

   * - event (slow corner, estimates before layout)
     - time after the launching ``clk`` edge
   * - ``rf_clk`` rises at its pin (3.0 ns insertion, 0.4 ns clock-to-output, 3.5 ns output pad into 10 pF)
     - 6.9 ns
   * - radio word valid at the capture register (12 ns clock-to-out, 1.0 ns input pad and wire)
     - 19.9 ns
   * - capture edge at the register (4 x 8.333 ns + 3.0 ns insertion)
     - 36.3 ns
   * - radio word changes at the capture register (next ``rf_clk`` rise + 2 ns hold + 1.0 ns)
     - 51.6 ns

Setup then has 16.4 ns and hold 15.3 ns to spare, and the third and fifth edges would still leave about 8 ns on one side. The constraints time the path as a multicycle of four (setup) and three (hold) from ``rf_clk``, and an assertion in ``clock_reset`` checks on every frame that the capture enables fire only in the stated phases.

The control bus is launched when ``rctl_clk`` falls (entering phase 5) and sampled by the radios at its next rising edge, 41.667 ns later. Since its outputs must be valid within 12 ns, the output budget is 41.667 - 12 = 29.667 ns, and as ``rctl_clk`` and the data leave through alike pads their delays largely cancel. ``spi_miso`` is launched at the falling edge of ``spi_sck`` and must be valid 15 ns later, which leaves the pad 5 ns of the 20 ns half period.

Resets
======

``rst_n`` asserts asynchronously and is released through a two-stage synchronizer. A soft reset bit, written over SPI, holds the datapath (lanes, scheduler, context manager, channel quality) in reset while the SPI target, the host registers, the interrupt logic, the BIST and the radio controller stay up. The radio controller finishes the frame under way, so the control bus changes only at falling edges of ``rctl_clk``. SCK runs only during a transfer, so the SCK domain cannot release a reset through a synchronizer of its own. Its bit counter and shift registers are reset by ``spi_cs_n`` high. A ``clk``-side flag, set by ``rst_n`` and cleared once a synchronized ``spi_cs_n`` has been seen high, is sampled at the first SCK edge of each transfer into a ``taken`` bit, which ``rst_n`` also clears at once, together with the MISO register. A transfer that starts while the flag is set is therefore refused whole rather than taken with a bit missing, and one under way when ``rst_n`` falls makes no access from then on. The request toggle and the holding registers are reset by ``rst_n`` alone, so a word whose last bit has been taken is written even when ``spi_cs_n`` rises 2 ns later.

The release takes three rising edges of ``clk``. The first two carry it through the two synchronizer stages, and at the third the frame counter leaves its reset value for phase 0, so ``rf_clk`` and ``rctl_clk`` rise first at the third rising edge after ``rst_n`` rises. A release close to an edge may be taken by the first stage one edge later, which makes it the fourth. The second stage's D is still low while the first stage is in reset, so a late release at either stage costs one cycle at most, and the spread over every phase of ``rst_n`` against ``clk`` is one cycle. The datapath reset register follows ``rst_n_core`` one edge later still, but ``CTRL.soft_reset`` reads 1 after ``rst_n``, so the datapath waits for the host. The testbench releases ``rst_n`` at eight phases of the period, each at least a sixteenth of a period from an edge, and counts the ``clk`` rises up to the first ``rctl_clk`` rise.

For the same reason the functional constraints take the release of ``rst_n`` at the synchronizer's own two flops out of the removal check. Recovery there is replaced by the two-period bound that every path from ``rst_n`` has. In shift and capture ``rst_n`` is a tester input, and its removal check at these flops stays.

Reset distribution
------------------

After synthesis two nets carry almost every asynchronous reset. ``dp_rst_n`` leaves the datapath reset mux (``u_dp_reset_bypass``) and reaches 13,755 reset pins (record 22), every register of the lanes, the scheduler, the context manager and channel quality. ``rst_n_core`` leaves the chip reset mux (``u_reset_bypass``) and reaches the other 886: the SPI target's holding registers, the host registers, the radio controller, the BIST sequencer and collars, and clock and reset itself. Both muxes belong to ``clock_reset``, which the floorplan puts in the south-west corner of the core next to the ``clk`` and ``rst_n`` pads, while their loads are spread over the whole core. ``scan_en`` comes from its pad on the west side through an AND with ``test_mode`` (``u_scan_enable_gate`` in ``baltrum_chip``), and the gate's output reaches the 14,716 scan enables, the test enables of the 124 clock gates and the scan-output muxes. Two small nets come straight from pads: ``rst_n`` to the two stages of its synchronizer, and ``spi_cs_n`` to the 74 registers of the SCK side.

Release 1.1 left these nets to the flow's repair, which strings buffers along a net in the order it meets the loads. The reset nets of that layout (record 18, measured by ``make check-reset-insertion`` on sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - net
     - reset pins
     - buffer stages, largest and smallest
     - insertion at the slow corner
     - worst recovery (slow) and removal (fast), func
   * - ``dp_rst_n``
     - 13,606
     - 30, 2
     - 0.429 to 5.832 ns
     - +1.173, +0.310 ns
   * - ``rst_n_core``
     - 824
     - 46, 2
     - 0.358 to 6.676 ns
     - +0.545, +0.334 ns
   * - ``scan_en``
     - 14,506 scan enables, 124 gate test enables
     - 34, 1
     - 0.257 to 8.087 ns
     - not timed (held in every mode)

The 46 stages of ``rst_n_core`` end at ``u_mbist/collar_start``, which made that recovery check the worst setup-type path of the chip. The trees used Metal2 and Metal3 for nine tenths of their wire.

From release 1.2 each net with 200 or more reset pins, and ``scan_en``, gets a tree built by ``flow/reset_tree.tcl`` in the placement stage, after the first legalization and before any repair. The script finds the sources from the pins: it traces every ``RESET_B`` and ``SET_B`` pin back through buffers and inverters to the first other driver and counts the pins behind each. It removes the buffers that synthesis left between a source and its loads and then builds the tree bottom-up:

- Leaves. The loads are split in halves across the wider side of their box until each group has at most eight pins (the cells' fanout limit) and spans at most 150 um. Each group gets a ``sg13g2_buf_4`` at its centre.
- Upper levels. The buffers of one level are grouped in the same way, with the allowed span doubled at each level, so that every level merges. The second level is ``sg13g2_buf_8`` and every level above it ``sg13g2_buf_16``. A group wider than 600 um takes at most four loads, which keeps the long nets near the root light.
- Trunk. From the source to the root, which lands near the centre of the core, runs a trunk of ``sg13g2_buf_16`` repeaters at most 500 um apart, first along x and then along y.
- Layers. The trunk and every tree net wider than 600 um are routed on Metal4 and Metal5, where they cross the core above the dense lower layers.

Every tree cell and net is marked dont_touch, so the later repair steps (clock tree, hold, the routed ECO) neither resize nor rebuffer them, and the routed layout holds the tree as built. Global placement pulls both muxes, the synchronizer and the datapath reset register towards their thousands of loads, into the middle of the core, which left the pad's own reset 1.5 mm to run. The placement stage therefore first moves these five cells into the core's south-west corner, 20 um in from the ``rst_n`` pad, where clock and reset belong by this floorplan.

On the release 1.2 layout (record 19) the two reset trees run a trunk of four repeaters over 1.6 to 1.7 mm from that corner to the root near the core centre, then six levels: 2,063 leaves, 273, 56, 16 and 4 buffers and the root for ``dp_rst_n``. That is ten stages from the mux output to the farthest pin (eight to ten, since a lone buffer above the leaves is passed up a level without a buffer of its own). At the slow corner a stage takes 0.13 to 0.34 ns, so the budget is about 2 ns against the cap of 3.5 ns that the clock also has: insertion reads 1.64 to 1.97 ns. With the synchronizer's 0.35 ns clock-to-output and the mux's 0.25 ns, a released reset reaches every pin about 2.6 ns after the clock edge, and 5.1 ns of recovery slack remain. Removal at the fast corner only gains from the tree's delay. The skew between pins does not matter for an asynchronous assertion and is not a target. ``scan_en`` has the same shape from its pad, ten stages and 1.7 to 2.1 ns.

The two pad nets are handled apart. ``spi_cs_n`` gets a tree of the same kind from its pad to the SCK side, with an inverter at the root of the branch whose registers take the inverted level, and its leaf nets stay open to repair, because the removal checks against the clock tree need padding there. ``rst_n`` reaches only the two synchronizer flops and the test inputs of both reset muxes, and gets no tree. Its release at the synchronizer is not checked for removal in functional mode (see `Resets`_), so functional hold repair leaves this net alone. In shift and capture, however, ``rst_n`` is a tester input taken against ``clk`` at its pin, so at the fast corner it must still arrive about 1.1 ns after the pin to meet removal at the synchronizer, whose flops see the clock that late, and a delay cell takes about 2.5 times as long at the slow corner as at the fast one. On release 1.2's layout (record 19) hold repair padded the net to 3.9 ns at the slow corner, and with only the functional check removed it still padded it to 3.73 ns with six delay cells and a buffer, because shift repair then added them. The flow therefore puts a fixed chain of five ``sg13g2_dlygate4sd3_1`` cells next to the synchronizer in the placement stage, between the pad and the two flops' reset pins. The chain and its nets are dont_touch, so repair adds nothing there. The other loads of the pad, the test inputs of both reset muxes, hang below a buffer of their own, so that the shift repair pads their branch and not the net that the chain starts from. On the release 1.3 layout the net reads 3.05 ns at the slow corner through its five stages, and removal at the two flops is met by +0.24 ns in shift and capture at the fast corner. The cap of 3.5 ns is held on this net as well as on the distribution's sources (those with 200 pins or more), and ``spi_cs_n`` is reported beside them and judged on recovery and removal.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - path or loop
     - budget
     - derivation
   * - SRAM read to its first register
     - 7.37 of 8.333 ns
     - 6.48 ns clock-to-output of the 512x64 at the slow corner, x 1.05 OCV, + 0.32 ns setup + 0.25 ns uncertainty; no logic may sit between ``A_DOUT`` and its register
   * - frequency correction to the NCO
     - 11 cycles
     - strobe (0), table (1), products (2), derotated sample (3), CORDIC (4 to 7), frequency error (8), integrator (9), NCO (10); the next sample's table lookup at cycle 11 uses the corrected phase
   * - context swap
     - 22 cycles
     - four masked saves, then eight reads (two words for each of four lanes), one access a cycle; the last read data is registered by cycle 15
   * - correlation per history entry
     - 30 cycles at ``CORR_PHASES`` = 4, 20 at 6
     - an entry every 120 / ``CORR_PHASES`` cycles
   * - SPI read access
     - 320 ns (the dummy byte at 25 MHz)
     - about 250 ns behind a full context swap: synchronizer, decode, 22-cycle wait, read and return

Sizes
=====

The first estimate, made before the RTL, is below. The frozen netlist's size and the size of each unit follow under Frozen outline.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - four packet buffers, 512x32 (416.6 x 191.3 um)
     - 0.319 mm2
   * - statistics, 512x64 (784.5 x 191.3 um)
     - 0.150 mm2
   * - hop maps and contexts, 64x64 (784.5 x 64.4 um each)
     - 0.101 mm2
   * - standard cells, first estimate: about 32,000 with some 9,000 scan registers
     - 0.85 mm2
   * - core at 53% utilization, (0.85 + 0.57) / 0.53
     - 2.68 mm2, 1,637 um square

The outline is fixed at RTL freeze from the scan-inserted cell area, because plain flip-flops understate it by about 0.13 mm2. With the core ring, the 180 um pad cells, the bond pads and the seal ring the die comes to about 2.45 mm square. The figures measured so far are in runs/.

Frozen outline
--------------

The RTL was frozen at commit ``93de003``, whose last RTL change is ``6517ca4``. Its synthesized netlist, with every flip-flop counted as the scan flip-flop that replaces it, sets the core at 53% utilization:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, scan twins counted
     - 1,469,250 um2
   * - seven SRAMs
     - 569,960 um2
   * - core at 53%, (1,469,250 + 569,960) / 0.53
     - 3,847,566 um2, 1,961.5 um square
   * - core, rounded up to whole sites (0.48 um) and rows (3.78 um, 519 rows)
     - 1,961.76 x 1,961.82 um
   * - margin from die edge to core: seal ring 70, bond pad 70, pad cell 180, core ring and pad wiring 60
     - 380 um, on the site and row grid 380.16 and 381.78 um
   * - die
     - 2,726 um square (7.43 mm2)

The design came out larger than the first estimate: 73,921 cells in the flat synthesized netlist of the release against about 32,000 (2.3 times by count, pads and SRAMs included), and 1,469,250 um2 of standard cells with scan counted against 0.85 mm2 (1.73 times by area, which is the ratio that sizes the core). The core is therefore 1,962 um and not 1,637 um, and the die 2.73 mm and not 2.45 mm. Sign-off's size check counts 70,385 cells without buffers and ties, against the 64,000 cells that the specification plans and its ceiling of 1.5 times that (record 15). The south row (1,569 um plus the 40 um corridor) fits. The flow now takes the outline from its settings instead of sizing it from each synthesis, and the floorplan check holds the placed core to it. From freeze on an RTL change needs a reason from a report, a review or a failing test, and one that moves the cell area by more than a few percent reopens the outline.

Size by unit
------------

The table below comes from a second synthesis of the same RTL that keeps every unit whole (``make size-report``), since the flow's flat netlist no longer tells which unit a gate belongs to. The four lanes hold 83% of the cells and of the registers, and within a lane the access correlator, the lane's own control and the symbol decision are the largest parts.

.. include:: size_by_unit.rst

Two changes have been made since freeze, each after a failing test. Commit ``90de2d1`` drops a sync that is reported in the cycle of a swap, after the bench run ``boundary_syncs`` failed on it (Lane demodulation chain, Fixes after top-level integration), and the whole sign-off of record 14 ran on it. Commit ``2161f08`` lowers the LE access-address weight from 64 to 54, after ``modulations`` missed clean LE 2M packets at h = 0.45 at seeds 4, 10 and 26 (same section). Both are small next to the frozen outline: the flat netlist went from 74,029 cells at freeze to 73,768 and then 73,921.

Floorplan
=========

.. code-block:: text

               north pads: radio 0, radio 1, rf_clk, rf_iq
      +---------------------------------------------------+
      | pbuf0            context (64 um)                  |
      |   lane 0       lane 1      context manager        |
      |                                          pbuf1    |   east pads:
      |  SPI, host regs                 lane 2    pbuf2    |   radio 2, radio 3,
      |  scheduler, BIST      lane 3              pbuf3    |   rctl
      |  clock trunk       channel quality                |
      | [free]    hopmap (64 um)          stats           |
      +---------------------------------------------------+
       clk (SW corner)     south pads: SPI

The macros sit flush with the core edges, so that nothing blocks the core centre, where the lanes and the shared units route to all seven memories. Each macro's pins are on one long edge, which faces the core: the north row is placed R0 and the south row MX. Lanes 0 and 1 take their samples from the north pads, and lanes 2 and 3 from the east pads, so each lane's packet buffer lies on its radio's edge: ``u_pbuf0`` in the north-west corner and ``u_pbuf1`` to ``u_pbuf3`` stacked on the east edge with at least 60 um between a macro's pin edge and the next macro. ``u_context`` sits in the north row beside ``u_pbuf0``, close to the context manager, and ``u_hopmap`` and ``u_stats`` in the south row beside the channel-quality unit. The north row needs 1,201 um and the south row 1,569 um plus the south-west corridor, so the south row sets the least core width at about 1,610 um, within the 1,637 um core.

The west side and the south-west corner stay free of macros. The clock enters at the ``clk`` pad in the westmost south slot, and a trunk at twice minimum width and spacing on Metal4 and Metal5 runs from there to a central tap, from which a balanced tree reaches every register and SRAM clock pin. The host logic sits on the west side next to the SPI and test pads. If the south row does not fit the frozen outline, ``u_pbuf0`` joins the east column and ``u_hopmap`` moves to the north row beside ``u_context``, leaving ``u_stats`` alone on the south edge.

Power
=====

The core ring is on TopMetal1 and TopMetal2, fed from the ten core supply pads, at least one VDD and VSS pair on every side. The grid runs TopMetal1 vertically and TopMetal2 horizontally over the Metal1 rails, with Metal5 straps across each SRAM's Metal4 supply pins. Each pad rail that the ring's own pad connection misses gets a 12 um strap of its own to the ring (``flow/3_pdn.tcl``), kept 5 um from the other net's TopMetal wires, since a line wider than 5 um running beside another for more than 50 um needs that much on TopMetal2 (SG13G2 Layout Rules, section 5.25, TM2.bR). A strap on TopMetal2 that ends on a rail under the pad's own TopMetal2 joins that metal by overlap, since the pad's own TopVia2 array already ties it to the rail and cuts of the flow's own there would overlap the pad's (section 5.24, TV2.a and TV2.b); elsewhere the strap has cut arrays of its own. Static drop is linear in current, so the specification's 2% at 1.25 times peak power is 1.6% at peak, and sign-off judges 1.6% over the peak-load window of the workload at the slow corner. By the same scaling, the supply current at peak may reach 0.48 of each LEF DC limit (60% at 1.25 times), which our own script checks on every ring segment, strap, rail and via from sign-off's current tables.

Where the power goes
--------------------

At peak load (all four lanes in 8DPSK payloads while the statistics update and the host drains the buffers) release 1.0 draws 65.06 mW at the slow corner. These are the figures of sign-off's power check in record 15, on the layout of commit ``1fab253``: 17.62 mW in the clock tree, 40.41 mW in registers, 5.27 mW in pads and 1.77 mW in the rest. Nine tenths of the power goes into clocking.

The table below shares that run's power out by unit (``scripts/power_by_unit.py``). Every instance keeps the power that sign-off gave it. Registers go by their RTL hierarchy, and the access correlator's history is the part behind its own gate. A clock-tree cell is split among the units it feeds by the number of clock pins behind it, and a logic cell goes with the unit whose registers its output reaches. The clock share of a register is the share of ``clk`` cycles in which its clock pin rises, and the data-change share is the share in which its output changes, both from the activity that sign-off annotated. That activity comes from a simulation without cell delays, so glitch power is left out here as it is in sign-off.

.. include:: power_by_unit.rst

Three things stand out. First, almost all register power is drawn at the clock pin. A scan flop whose data never changes still takes 34.2 fJ a cycle, about 4.1 uW at 120 MHz, and 39.72 of the 40.41 mW of register power is of this kind. Second, data changes rarely. Apart from the frame counter in clock and reset, a unit's registers change in 5% of cycles or less on average, and in most units in well under 1%. Third, every lane receives for the whole window, so the lane gates never close and 10,288 registers are clocked in every cycle. The review had counted 10,362 from the RTL. The largest single block is each lane's own control, event queue and counters, 684 registers on the free clock that take 3.9 mW a lane with their share of the tree and logic.

The rest (1.77 mW, or 1.76 mW when taken from the rounded figures) is 1.756 mW of logic and 0.010 mW of SRAM macros. Of the logic, 1.06 mW is in logic gates, 0.63 mW in buffers and inverters outside the clock tree and 0.06 mW in hold delay cells, and two thirds of it is switching power. The macros are accessed rarely at peak, so most of their small share is leakage. Leakage of the whole chip is 0.094 mW. None of the rest falls with clock gating.

No register is clocked by ``rf_clk`` or ``rctl_clk``. The radio controller's 27 registers are on the free ``clk`` with enables at the divider phase, and only the SPI target's shift logic (123 registers) runs on ``spi_sck``.

Clock gating for release 1.1
----------------------------

A gate saves the power of the clock pins and clock-tree leaves behind it in the cycles in which it is closed. The trunk and branches (4.12 mW) keep running, and the logic is not affected. A gate must be open in every cycle in which one of its registers loads, which includes every cycle in which one of them changes. The last table uses that bound, so its savings are upper limits. They add up to 47.65 mW and would bring the chip to 17.4 mW, far under the target of 52.0 mW.

The bound is loose, because the registers behind one gate change in different cycles. The sample pipeline is an example. Its stages load in cycles 0 to 7 of the ten-cycle frame (see the frequency correction under Timing budgets), so its gate will be open in about eight cycles of ten. It then saves about 1 mW of the 4.97 mW behind it, where the table allows 4.67 mW. Registers of the correlator outside the history change in up to 27% of cycles, so its gate may also save little.

The target therefore rests on the groups whose enables are events. The cut needed is 13.06 mW, against 49.46 mW of clock power behind the 32 gates of the plan, each of which adds up to 5.2 uW of its own. The target is met if the gates are open in at most 73% of cycles on average. If the twelve datapath gates of the lanes (sample pipeline, decisions and loops, correlator outside the history) save nothing at all, the other 20 gates, with 30.13 mW behind them, must be open in at most 56% of cycles. Their enables are bit strobes, slot strobes, lane events, host accesses and BIST. The slot timer and the host's cycle counter load in every cycle and stay on the free clock, and the busiest of the remaining registers (a lane's sample counter and time stamp) change once in ten cycles. We therefore expect gating to reach the target, with most of the saving from lane control (14.5 mW at most), the bit units (6.1 mW) and the three shared units (7.1 mW). Lane control reaches that figure only if its sample counters and stamps stay on the free clock or get a gate of their own, because otherwise they hold its gate open in one cycle of ten.

These open shares are bounds, not measurements. We have not simulated the enables, since they exist only in the 1.1 RTL, and the workload run on that RTL will give each gate's real open share. The estimate also assumes that the clock tree is rebuilt with each gate at the root of its group, so that the leaf power now counted for a unit ends up behind its gate. The figure that decides is sign-off's power check on the 1.1 layout.

Two groups lie outside the plan's table. The 320 SRAM wrapper output registers load in every cycle, so the plan's rules keep them on the free clock, but their data changes in at most 0.1% of cycles. A gate in each wrapper, opened in the cycle after a read, would save up to 1.7 mW. The correlator history gates are already open in only 3.3% of cycles, and the history's registers and leaves draw 0.7 mW in all.

The result on the release 1.1 layout (record 18) is 19.95 mW over the peak window, against 65.06 mW in 1.0 and the target of 52.0 mW. The 116 new gates are 26 in each lane and twelve in the shared units, beyond the 32 of the plan's table, because each gate covers only registers whose load selects it names. The measured open shares are far under the bounds above. In lane 0, lane control's gates open in 1.5% of cycles, the bit unit's in 3.4%, the three shared units' in at most 0.5%, the sample pipeline's in 10.5% (one load a sample) and the correlator's outside the history in 18.3%. The clock tree fell from 17.62 to 5.59 mW and the registers from 40.41 to 7.33 mW, while logic (1.76 mW) and pads (5.27 mW) stayed as they were. The SRAM wrappers' output registers (2.19 mW) are now the largest single group, and a gate for them, as above, is the next step if more power is wanted. The same script writes the table by unit of release 1.1 with ``--after`` (power_by_unit_1p1.rst beside this plan), where the registers behind the unit gates get rows of their own.

Test
====

Every register is a muxed scan flop, in six chains balanced within 5%, with scan inputs on ``rf0_d[5:0]`` and scan outputs on ``rf_iq``, ``rctl_data``, ``rctl_le``, ``host_irq``, ``bist_done`` and ``spi_miso``. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper. Their test enables and every scan flop's scan enable take ``scan_en`` through an AND with ``test_mode`` (``u_scan_enable_gate`` in ``baltrum_chip``), so ``scan_en`` acts only in test mode. Lockup latches go where a chain crosses between clock-tree branches that can be skewed against each other. Memory BIST runs March C- on all seven macros at once through their BIST ports, from a central sequencer and a collar in each SRAM wrapper.

Release 1.4 ECO
===============

Release 1.4 makes the correlator's sync thresholds host registers. In release 1.3 every lane compared against four constants, at most 2 wrong signs and an agreeing weight of at least 54 for LE and at most 4 and 96 for Classic. The LE weight sits 4 under the lowest true window and 3 over the highest false window that we have seen in simulation, and the lane plan lists LE packets that miss their access address after a far restore (Lane demodulation chain, Known weaknesses). If the radios' real signal moves either edge, a part in the field can only be helped by a new threshold, so the host must be able to write one. The registers, their reset values and every outcome are specified in the interface specification (Host registers, Sync thresholds).

Release 1.3 is frozen, so the change is made as a functional ECO on its routed database. ``rtl/`` and ``constraints/`` stay as 1.3 left them, and make still rebuilds the 1.3 database from the unchanged scripts. That database is where the ECO starts. The RTL change is a patch in ``eco/`` that make applies to a copy of ``rtl/``, and the ECO's bench change is a patch to a copy of the testbench in the same way.

The logic
---------

Each mode needs a weight and an error limit. The weight is compared with the correlator's agreeing total, which is 10 bits wide (the largest agreeing weight is 7 per term, 448 for 64 Classic terms), and the error limit with the count of wrong signs, which is 7 bits wide (up to 64). Both thresholds of both modes come to 10 + 10 + 7 + 7 = 34 bits, which do not fit one 32-bit host word. If the two weights shared one word and the two error limits another, a lane would compare a new weight with an old error limit between the two writes. We therefore use one register per mode, ``SYNC_LE`` at ``0x10`` and ``SYNC_CLASSIC`` at ``0x11``, with the weight in bits [9:0] and the error limit in [22:16], so that one write sets a whole pair. Both addresses were unmapped in 1.3. We first took ``0x08`` and ``0x09``, the first free words, but a read fetches the two words after its address, so the 1.3 bench's reads of ``BIST_CTRL`` and ``BIST_STATUS`` reach them in every run, and their refusal sets ``STATUS.refused_read``. A probe in ``host_regs`` (``make eco-address-probe``) finds no 1.3 access to ``0x10`` or ``0x11`` in any of the bench's runs, and fails when it watches ``0x08`` instead. The unchanged 1.3 bench on the ECO's RTL and final netlist checks the rest (design review, E4).

.. list-table::
   :header-rows: 1

   * - unit
     - added
     - removed
   * - ``host_regs``
     - 34 scan flip-flops (17 per register) behind the access clock gate and reset by ``rst_n``, the decode of ``0x10`` and ``0x11``, and two more inputs to the read multiplexer
     - the refusal of ``0x10`` and ``0x11``
   * - each lane's ``access_correlator``
     - a 17-bit select of the mode's pair, and a 10-bit greater-or-equal and a 7-bit less-or-equal comparison against the selected register values
     - the same two comparisons against the constants 54 or 96 and 2 or 4

Everything else in the correlator, its totals included, stays as it is. The registers load only on a host write, but their paths to the lanes are timed as ordinary single-cycle paths with no exception, so that a comparison always sees one whole pair, old or new.

``host_regs`` sits on the west side of the core, and the lanes lie up to about 2 mm away. At about 0.15 fF/um such a net is about 300 fF, which a size-1 scan flip-flop drives with a 2 to 3 ns transition at the slow corner, beyond the slew and capacitance limits. The threshold nets must therefore be buffered by repair. Buffered, a path from a register to a lane's candidate register takes about 4 ns, against the 8.08 ns that the 8.333 ns period leaves after the 0.25 ns setup uncertainty.

The ECO flow
------------

The ECO works on the 1.3 routed database and changes only what the patch changes:

1. The patched RTL is synthesized with 1.3's settings, and that netlist is proved equal to the patched RTL.
2. An equivalence run of the new netlist against the 1.3 netlist lists the endpoints whose function differs. We take the changed logic from this list and not from a hand-written one, so that any endpoint that the old comparisons or the old decode fed is included.
3. The fan-in cone of every differing endpoint is copied from the new netlist into the routed database. Every copied cell and net gets a prefix of the ECO's own, because synthesis names generated objects afresh in each run and a copy that connected by name could join unrelated 1.3 logic. Copies connect by name only at boundary registers. The 1.3 gates that then drive nothing are swept.
4. The 34 new flip-flops are scan flip-flops. Each clock pin goes to the nearest leaf net under ``host_regs``' clock gate, a few pins per leaf buffer, never to the gate's output, because 34 more pins there (100 to 150 fF) would delay every register behind the gate by several hundred picoseconds. Each reset pin goes to the nearest regional buffer of the ``rst_n_core`` tree and each scan-enable pin to the nearest ``scan_en`` leaf, and the flip-flops are stitched into the nearest chain just before its scan-out.
5. The new cells are placed with every 1.3 cell locked. Fillers are removed only where new cells go. Design repair, and then setup and hold repair, run on the new cells and nets alone.
6. Clock insertion and skew and the reset insertion are checked before routing.
7. Incremental global and detailed routing, antenna repair, fill, the GDS and the hand-off views follow.

The chains held 2,417 and 2,418 flops in 1.3. With all 34 new flip-flops on one chain it grows to 2,452 flops, 1.4% longer than the shortest, inside the 5% to which the chains are balanced, and a scan shift takes 34 cycles more.

The expected endpoints can be counted from the patch. In each lane the match now depends on the registers, and so does the next state of every register that the match decides: the candidate flag (1 bit), the remaining window count (2), the candidate score (11), index (4) and phase (12), and the reported sync index (4) and phase (12). That is 46 register pins per lane and 184 for the four lanes. In ``host_regs`` a read of ``0x10`` or ``0x11`` now loads register data instead of the refusal word ``0xBAD00003``, which changes the read data register in the 23 bits where the two can differ (bits [31], [29:27], [25] and [23] are 1 in the refusal word and 0 in the data, and bits [22:16] and [9:0] carry the thresholds), and no longer sets ``STATUS.refused_read`` or ``refused_write``. That makes 25 pins in ``host_regs`` and 209 in all, besides the 34 new flip-flops. The ECO run of record 21 finds exactly these. The equivalence run of the new netlist against the 1.3 netlist lists 8 differing pins (read data bits [31], [29:27], [25], [23] and the two refusal flags) and the 34 new registers, and counts 201 more points that rest on the new registers and so cannot be compared in full: the 184 of the lanes and the 17 read data bits that carry the thresholds. The ECO's cone script finds those 201 in the new netlist and stops unless its count equals the checker's, so 209 endpoint pins are moved onto copied cones.

Cells and nets of the ECO
-------------------------

The ECO's sign-off configuration holds the 1.3 database as its start and allows only the differences below, each kind with its reason. Its goals on the frozen figures (cells added, removed and moved, nets rerouted) are taken from this table. Before any layout step, the edit list that the cone script writes from the new netlist copies 2,555 cone cells and 34 flip-flops and moves 209 endpoint pins. The layout then sweeps the 1.3 gates left without a load, and the repair rebuilds part of the copies into its own buffers and gates. The counts below are those of the ECO run in record 21; the goals allow 10% more.

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - where it comes from
   * - new flip-flops
     - 34
     - ``SYNC_LE`` and ``SYNC_CLASSIC``, 17 bits each
   * - copied cone cells
     - 2,300
     - the fan-in cones of the differing endpoints, under the ECO's prefix
   * - swept gates
     - 1,596
     - 1.3 gates that drive nothing once the cones are connected, among them the comparisons against the constants
   * - repair buffers
     - 711
     - design repair and setup and hold repair on the new nets
   * - antenna diodes
     - 0
     - antenna repair of the rerouted nets
   * - fillers removed
     - 14,536
     - where the new cells are placed
   * - fillers added
     - 14,406
     - gaps left after placement and repair
   * - 1.3 cells moved
     - 0
     - every start cell is locked
   * - nets rerouted
     - 7,291 (4,853 routed again by the ECO stage)
     - the copied cones, the boundary registers' nets, the stitched chain and the new clock, reset and scan-enable connections

Every 1.3 figure that sign-off measures must hold on the ECO'd database, the same limits apply, and the ECO's netlist must be equal to the resynthesized patched RTL. Every own check (scan shift through every chain, four-state reset, BIST on the final netlist, reset insertion, clock insertion and skew, gate enables, parasitics comparison, supply reports, pinout) runs on the ECO'd database. The 1.3 bench runs unchanged on the ECO's RTL and final netlist, and the ECO's bench adds the cases of the test plan for the two registers (``sync_registers``, ``sync_le_weight``, ``sync_classic_errors``, ``sync_mid_traffic``, ``sync_noise``, ``sync_resets``). Record 21 gives the results.

Release 1.5 repairs
===================

Release 1.5 repairs seven faults that release 1.4 showed at its pins. The interface specification states the repaired behaviour, and the test plan (Release 1.5: repairs at the pins) gives a test for each that fails on release 1.4.

.. list-table::
   :header-rows: 1

   * - unit
     - repair
     - described in
   * - ``access_correlator`` (each lane)
     - the entry count restarts while the search is off, and a window also needs at most the error limit plus 4 (LE) or 5 (Classic) doubtful terms, so windows off the symbol grid no longer match on their runs alone
     - lane plan, The access correlator
   * - ``symbol_decide`` (each lane)
     - the DPSK centre fraction is measured at the boundary between two centres
     - lane plan, Timing and decisions
   * - ``slot_scheduler``
     - the fetch in slot 0xFFFF takes entry 0
     - shared units plan, Slot timing
   * - ``spi_target``
     - the chip reset clears the MISO register and the ``taken`` flag at once
     - infrastructure plan, Resets
   * - ``baltrum_core``, ``clock_reset``
     - the radio controller runs on the chip reset, and a soft reset drops the frames not yet begun
     - shared units plan, Radio frames
   * - ``baltrum_chip``, scan insertion
     - ``scan_en`` reaches the scan flops, clock gates and scan-output muxes through an AND with ``test_mode``
     - Test, above

Two of these reach every lane's datapath and one reaches every scan flop, whose scan enable an ECO would have to move to a new net, some 14,700 pins. So release 1.5 is not an ECO. The repaired RTL is placed and routed anew with the 1.3 flow, floorplan, pads, power grid and constraints, which are unchanged apart from the scan insertion and the scan-enable tree starting at the new gate. ``rtl/`` and ``constraints/`` stay as release 1.3 froze them, and ``constraints/`` needs no change. The repaired RTL and bench are patches in ``repair/`` that make applies after release 1.4's patches in ``eco/``, to copies of ``rtl/`` and ``tb/``. The scripts of the 1.4 ECO stay in ``eco/`` but are no longer part of the build, and run at commit 648926f (release 1.4 is 07e95c0).

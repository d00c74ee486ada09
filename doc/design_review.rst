=============
Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in it, and again for a second set of cases. The rows P1 to P4 come from a review of the release 1.1 clock-gating plan. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. A row whose test does not exist or does not pass says open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A one-word write ends and ``spi_cs_n`` rises 2 ns later; a chip-select reset of the whole SCK domain clears the request before the core has seen it
     - blocker
     - ``spi_cs_n`` clears only the bit counter and shift register; the request toggle and holding registers are reset by ``rst_n`` alone; writes need no acknowledge
     - bench run ``spi_resets`` (chip select 2 ns and 20 ns after the last SCK rise at every frame phase, a word one bit short); unit bench tests/unit/infra ``spi_tb``
   * - R2
     - A synchronizer in the SCK domain releases only on the second SCK edge, so the first command after ``rst_n`` is misread
     - blocker
     - SCK-domain reset by ``spi_cs_n``, or by a ``clk``-side flag sampled into a sticky refuse bit; an early transfer is refused whole
     - bench run ``spi_resets`` (first access reads ``ID``, ``rst_n`` mid-transfer, early transfer refused whole); recovery and removal of the 74 registers that ``spi_cs_n`` resets, slow corner, own report ``report-review-paths`` with sign-off's parasitics (+5.667 ns and +3.306 ns) and sign-off's slack check, runs/14; all pass
   * - R3
     - A 3-DH5 lasts five slots; a swap at the first boundary cuts it
     - blocker
     - the lane is held while inside a packet; the scheduler skips and counts its entries, no retune is sent, only free lanes swap
     - bench run ``holds`` (3-DH5 with four entries skipped, long LE PDU); passes
   * - R4
     - At LE 2M four phases per symbol are 1.5 samples apart and the correlator falls behind
     - major
     - the history keeps every (12 / ``CORR_PHASES``)-th sample at both rates; only 4 and 6 serve LE 2M
     - correlator assertion on every entry; bench run ``modulations`` (LE 2M at all six sample offsets on four lanes, ``DROPPED`` 0); passes
   * - R5
     - A whitening seed stored per link is wrong in 63 of 64 Classic slots and on 36 of 37 LE channels
     - major
     - the channel-quality unit computes the seed with the next channel and passes it with the swap
     - bench run ``whitening`` (all 64 Classic seeds, from four links over 16 slots rather than one over 64, and all 37 LE channels); passes
   * - R6
     - A rebuilt map written over the one in use makes the chip hop differently from its peer until the instant
     - major
     - rebuilt maps wait in the link's staging words and are copied into the hop map at the committed instant
     - bench run ``hopmaps`` (commit at the instant against a switching peer, round trip of every field); passes
   * - R7
     - A BIST started during a packet clears the memories under a running lane
     - major
     - BIST starts only under soft reset (SPI) or in test mode (pin); quiet enables around ``A_BIST_EN``; host memory accesses refused until the cycle after BIST ends
     - quiet-cycle assertion in ``bist_collar``; bench run ``bist`` (refused start during a packet, BIST under soft reset then a clean packet); the bench run passes on the RTL and, in sign-off's gate simulation, on the synthesized and final netlists from every start, runs/13 and again in the whole run of runs/14 (24 of 24)
   * - R8
     - The macro rows barely fit an outline taken from plain flip-flops
     - major
     - outline from the scan-inserted area; north row ``u_pbuf0`` and ``u_context``, east column ``u_pbuf1`` to ``u_pbuf3``, south row ``u_hopmap`` and ``u_stats``, with a fallback
     - CI floorplan check (rows, channels, corridor, orientations), runs/06; passes
   * - R9
     - Power averaged over the whole workload hides the peak drop
     - major
     - the workload prints ``peak_start_ns`` and ``peak_end_ns``, and sign-off takes power over that window
     - bench run ``workload`` prints the window; sign-off power over it, 64.67 mW and 0.232% drop, against 61.17 mW over the whole run (0.946 of the window) from the same layout, runs/14; on the release 65.06 mW and 0.264% over the window against 61.54 mW over the whole run, runs/15; on release 1.1 19.95 mW and 0.078% over the window against 18.43 mW over the whole run (0.924 of the window), runs/18
   * - R10
     - Cycles over all samples include reset and the first I/Q pair, so a correct design prints 10.002
     - minor
     - cycles from the first to the last accepted sample over one less than the count
     - bench run ``workload`` prints ``cycles_per_sample`` 10.000; passes
   * - R11
     - The cell ceiling is twice the estimate
     - none
     - no change: synthesis settings move the count by half; the size is held by the choice of ``CORR_PHASES``
     - cell counts at ``CORR_PHASES`` 4 and 6, runs/01; 4 kept
   * - R12
     - The sign-off command's latency and skew figures leave out SRAM clock pins and the pad
     - none
     - no change: our own script measures insertion from the ``clk`` pad and skew over every register and SRAM clock pin
     - own check ``check-clock-insertion``: 2.052 ns and 0.217 ns from the pad over every register and SRAM clock pin, runs/15 (2.073 and 0.271 ns in runs/14); on release 1.1, with 124 gates, 2.235 ns and 0.238 ns, runs/18
   * - R13
     - The 512x64's slow clock-to-output is 6.48 ns, not 6.45 ns
     - minor
     - read path 6.48 x 1.05 + 0.32 + 0.25 = 7.37 of 8.333 ns, so ``A_DOUT`` still goes straight into a register
     - every SRAM read path at the slow corner, own report ``report-review-paths`` (worst +0.788 ns, 512x64 clock-to-output 6.764 ns with 5% derate) and sign-off's slack check, runs/15; +0.651 ns on release 1.1, runs/18; passes
   * - C1
     - A second rebuild overwrites the staging words after the host has read and negotiated the first map, so the committed map differs from the peer's
     - major
     - a per-link lock: no rebuild writes a locked link's staging words until commit or cancel
     - bench run ``hopmaps`` (second rebuild while locked); unit bench tests/unit/shared ``commit``; both pass
   * - C2
     - DM1 packets use the (15,10) FEC; without a decoder their whitening is misaligned and the CRC fails
     - major
     - (15,10) decoding with single-error correction ahead of de-whitening and CRC, chosen by the packet type
     - bench runs ``packet_types`` and ``whitening`` (DM packets with an error in every block); unit bench tests/unit/bit_unit; all pass
   * - C3
     - A lane's hold changes between its retune frame and the boundary
     - major
     - one hold decision per lane, latched at the fetch point, used for the frame, the skip and the swap
     - bench run ``holds`` (a packet ending between frame and boundary, one starting after the frame); unit bench tests/unit/shared ``held``; both pass
   * - C4
     - A save at the next strobe overwrites the host fields that the host has just written for a loaded link
     - major
     - saves write only the loop-state bits through the bit mask, and a host write of word 0 of a loaded link cancels its next save
     - bench run ``contexts``; unit bench tests/unit/shared ``cancel``; both pass
   * - C5
     - The SPI bit counter is still held by the reset flag at the first SCK edge, so the transfer shifts by one bit
     - blocker
     - the bit counter is reset by ``spi_cs_n`` alone; the flag is sampled at each SCK edge into a sticky refuse bit, so such a transfer is refused whole
     - bench run ``spi_resets`` (early transfer refused whole); unit bench tests/unit/infra ``spi_tb``; both pass
   * - C6
     - Hold between SPI and core registers is never timed in scan capture
     - major
     - a third timing mode, capture (``test_mode`` high, ``scan_en`` low, ``clk`` at 50 ns), without the functional asynchronous exceptions, at every corner
     - sign-off timing in mode ``capture`` at every corner, runs/11 and runs/14; passes
   * - P1
     - A unit's gate opened only by its own busy state never opens after reset, so the swap never starts, idle CRC-failure events are dropped and a pin-started BIST never ends
     - serious
     - each enable is the busy state ORed with every request that sets it; registers that load in every cycle stay on the free clock; one RTL assertion per gate
     - the gate assertions in every run of the locked bench, its pin-started BIST run included (16 of 16 pass, record 18); shared unit bench ``quiet``, no host access for a whole slot after power-up; each assertion seen to fail with one term taken out (test plan, Clock gating); passes
   * - P2
     - Group enables leave out loads that 1.0 makes: the frequency error and integrator a sample late, a lane's descriptor and ``host_irq`` at a packet end, the collars' clock during a BIST under soft reset
     - serious
     - enables derived register by register from the load selects; SRAM clock pins stay ungated; interrupt status stays on the free clock
     - the frequency-loop (11 cycles), swap (22 cycles) and gate assertions in every bench run; BIST over SPI and from the pin in the main bench and on the final netlist at zero delay and with the slow and fast corners' delays (``make bist-netlist-sim``, record 18); passes
   * - P3
     - The 1.0 power breakdown leaves 1.76 mW unnamed, so the cut is budgeted against the wrong base
     - minor
     - the rest is named and the cut is taken from the clock tree and registers
     - power by unit of record 15 (plan, Where the power goes: the rest is 1.756 mW of logic and 0.010 mW of SRAM macros); sign-off's power check on 1.1, 19.95 mW against the target of 52.0 mW, with the table by unit before and after (record 18, power by unit of release 1.1); passes
   * - P4
     - One gate for all BIST collars cannot sit beside sinks on three edges
     - minor
     - one gate per SRAM wrapper and one for the controller
     - own check ``check-clock-insertion`` over every register and SRAM clock pin, listing every gate with its sinks (124 gates, 13,775 of 14,391 sinks behind one, 2.235 ns insertion and 0.238 ns skew, record 18); passes

Release 1.4 ECO plan
====================

The plan for release 1.4, which turns the correlator's four sync constants into two host registers as an ECO on the 1.3 routed database, was reviewed in the same way by one reviewer who had only the requirements and that plan. The rows below were fixed in the plan before the ECO was written. The tests and runs named here belong to the ECO's bench and sign-off, and record 21 (the release 1.4 run) gives their results.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - Two weights of 10 bits and two error limits of 7 bits (34 bits) do not fit one 32-bit host word; with the weights in one word and the limits in another, a lane compares a new weight with an old error limit between the two writes
     - serious
     - one register per mode, ``SYNC_LE`` and ``SYNC_CLASSIC``, each holding that mode's weight and error limit, so one write sets a whole pair; 34 flip-flops
     - bench runs ``sync_registers`` (reset values read back, both registers written and read back) and ``sync_mid_traffic`` (one pair written in mid-traffic); both pass in record 21
   * - E2
     - The threshold nets run about 2 mm from ``host_regs`` on the west side to the four lanes (about 300 fF), which a size-1 scan flip-flop drives with a 2 to 3 ns transition at the slow corner; with no repair step in the ECO, slew and capacitance fail, and the copied cones get no hold repair at the fast corner
     - serious
     - design repair and then setup and hold repair on the new cells and nets alone, after their placement, with every start cell locked
     - sign-off's electrical and slack checks on the ECO'd layout, and the frozen placement check (no start cell moved); pass in record 21 (setup +0.376 ns, hold +0.090 ns, 0 start cells moved)
   * - E3
     - New flip-flops connected by name land on the roots of the clock, reset and ``scan_en`` trees; 34 clock pins on the output of ``host_regs``' ``sg13g2_slgcp_1`` add 100 to 150 fF and several hundred picoseconds behind that gate, against the 0.6 ns skew budget and the group's hold margin
     - serious
     - clock pins to the nearest leaves under the gate, reset pins to the nearest regional buffers of their reset tree, scan-enable pins to the nearest ``scan_en`` leaves; insertion and skew checked before routing
     - own checks of clock insertion and skew and of reset insertion on the ECO'd database, and the ECO stage's own check before routing; pass in record 21 (the new clock pins 2.549 to 2.691 ns on the gate's leaves, skew 0.244 ns over the chip)
   * - E4
     - The 1.3 bench may read or write one of the new addresses and expect the unmapped response, which would now be a register
     - minor
     - addresses that the 1.3 bench never accesses (``0x10`` and ``0x11``; the first free words, ``0x08`` and ``0x09``, are reached by the read prefetch after ``0x06`` and ``0x07``); the change at them stated in the interface specification (Host registers, Sync thresholds)
     - the 1.3 bench, unchanged, on the ECO's RTL and on its final netlist, and the address probe (``make eco-address-probe``); pass in record 21. The first choice, ``0x08`` and ``0x09``, failed this row: the 1.3 bench's prefetch reaches them in every run
   * - E5
     - A hand-written list of cones names the correlators and the registers but leaves out an endpoint that they feed, such as the ``host_regs`` gate enable, so a write never clocks the new flip-flops
     - minor
     - the changed endpoints are taken from an equivalence run of the new netlist against the 1.3 netlist
     - equivalence of the ECO'd netlist against the resynthesized patched RTL, and bench run ``sync_registers``; pass in record 21 (14,540 registers proved; the endpoint list holds 8 failing pins, 34 new registers and 201 points resting on them, 209 as counted from the patch)
   * - E6
     - Names that synthesis generates are reassigned in every run, so a copied cone that connects by name can join unrelated 1.3 logic
     - minor
     - a prefix of the ECO's own on every copied cell and net; connections by name only at boundary registers
     - equivalence of the ECO'd netlist; passes in record 21
   * - E7
     - The [frozen] table of the ECO's sign-off configuration leaves out expected differences (copied cones, repair buffers, antenna diodes, fillers, changed nets), so the first run fails on them
     - minor
     - every kind of added or removed cell and changed net is listed with its reason
     - the frozen check of the ECO configuration, with its figures bounded by the ECO's goals; passes in record 21 (3,046 added, 1,596 removed, 0 moved, 7,291 nets rerouted). The kept items report only the new flip-flops and clock leaf (clock tree) and the swept gates (placement), so only those stand under ``except``; the copied cones, repair cells, fillers and changed nets fall under the logic and netlist items, which the ECO does not keep, and an entry that matches nothing fails the check
   * - E8
     - A weight of 0 with a high error limit matches noise on every lane, and no outcome is stated
     - minor
     - the outcome is stated in the interface specification (Host registers, Sync thresholds) as the 1.3 rules for a false sync
     - bench run ``sync_noise`` (counters with that setting, and recovery once the reset values are written back); passes in record 21

=============
Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in it, and again for a second set of cases. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. A row whose test does not exist or does not pass says open.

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
     - TBD
   * - R2
     - A synchronizer in the SCK domain releases only on the second SCK edge, so the first command after ``rst_n`` is misread
     - blocker
     - SCK-domain reset by ``spi_cs_n``, or by a ``clk``-side flag sampled into a sticky refuse bit; an early transfer is refused whole
     - TBD
   * - R3
     - A 3-DH5 lasts five slots; a swap at the first boundary cuts it
     - blocker
     - the lane is held while inside a packet; the scheduler skips and counts its entries, no retune is sent, only free lanes swap
     - TBD
   * - R4
     - At LE 2M four phases per symbol are 1.5 samples apart and the correlator falls behind
     - major
     - the history keeps every (12 / ``CORR_PHASES``)-th sample at both rates; only 4 and 6 serve LE 2M
     - TBD
   * - R5
     - A whitening seed stored per link is wrong in 63 of 64 Classic slots and on 36 of 37 LE channels
     - major
     - the channel-quality unit computes the seed with the next channel and passes it with the swap
     - TBD
   * - R6
     - A rebuilt map written over the one in use makes the chip hop differently from its peer until the instant
     - major
     - rebuilt maps wait in the link's staging words and are copied into the hop map at the committed instant
     - TBD
   * - R7
     - A BIST started during a packet clears the memories under a running lane
     - major
     - BIST starts only under soft reset (SPI) or in test mode (pin); quiet enables around ``A_BIST_EN``; host memory accesses refused until the cycle after BIST ends
     - TBD
   * - R8
     - The macro rows barely fit an outline taken from plain flip-flops
     - major
     - outline from the scan-inserted area; north row ``u_pbuf0`` and ``u_context``, east column ``u_pbuf1`` to ``u_pbuf3``, south row ``u_hopmap`` and ``u_stats``, with a fallback
     - TBD
   * - R9
     - Power averaged over the whole workload hides the peak drop
     - major
     - the workload prints ``peak_start_ns`` and ``peak_end_ns``, and sign-off takes power over that window
     - TBD
   * - R10
     - Cycles over all samples include reset and the first I/Q pair, so a correct design prints 10.002
     - minor
     - cycles from the first to the last accepted sample over one less than the count
     - TBD
   * - R11
     - The cell ceiling is twice the estimate
     - none
     - no change: synthesis settings move the count by half; the size is held by the choice of ``CORR_PHASES``
     - TBD
   * - R12
     - The sign-off command's latency and skew figures leave out SRAM clock pins and the pad
     - none
     - no change: our own script measures insertion from the ``clk`` pad and skew over every register and SRAM clock pin
     - TBD
   * - R13
     - The 512x64's slow clock-to-output is 6.48 ns, not 6.45 ns
     - minor
     - read path 6.48 x 1.05 + 0.32 + 0.25 = 7.37 of 8.333 ns, so ``A_DOUT`` still goes straight into a register
     - TBD

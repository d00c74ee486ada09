==============================================
Clocking, reset, host port, BIST and pad ring
==============================================

This part of the plan covers the logic around the lanes: the core frame and the forwarded clocks (``clock_reset``), the SPI target and the host registers, the SRAM wrappers with their BIST collars and the central ``mbist`` sequencer, and the pad ring in ``baltrum_chip``. What the host sees is fixed by the interface specification. Here we explain how the RTL meets it and which numbers the tests hold it to.

Core frame and forwarded clocks
===============================

A phase counter in ``clock_reset`` counts 0 to 9 on ``clk``. Every forwarded clock and strobe is a register loaded from the *next* phase, so each output changes exactly at the edge that enters its phase and no core register is clocked by a divided clock. The counter is held at 9 during reset, so the first edge after the synchronized release enters phase 0 and ``rf_clk`` rises there. The first frame is therefore whole, and the capture assertions hold from the first sample.

.. list-table::
   :header-rows: 1

   * - register
     - high in phases
     - use
   * - ``rf_clk``
     - 0, 1, 5, 6
     - forwarded sample clock, rises entering phases 0 and 5
   * - ``rf_iq``
     - 7, 8, 9, 0, 1
     - I/Q select, changes when ``rf_clk`` falls
   * - ``rctl_clk``
     - 0 to 4
     - forwarded control-bus clock
   * - ``i_capture``
     - 3
     - the lanes take the I word at the edge entering phase 4
   * - ``q_capture``
     - 8
     - the lanes take the Q word at the edge entering phase 9
   * - ``rctl_fall``
     - 4
     - ``radio_ctrl`` launches at the edge entering phase 5, as ``rctl_clk`` falls
   * - ``frame_tick``
     - 9
     - one per sample period (not used in the core at present)

The radio words are therefore captured at the fourth ``clk`` edge after the ``rf_clk`` rise that requested them, which the constraints time as a multicycle path from ``rf_clk``. Assertions in ``clock_reset`` back each of these multicycle paths. They check on every cycle that ``i_capture`` is high exactly in phase 3 and ``q_capture`` exactly in phase 8, that each capture comes three cycles after an ``rf_clk`` rise with ``rf_iq`` high (I) or low (Q) at that rise, that ``rf_clk`` rises only entering phase 0 or 5, and that ``rctl_data`` and ``rctl_le`` from ``radio_ctrl`` change only at the edge entering phase 5. The last one is the control bus's launch assumption, so a fault in ``radio_ctrl`` fires it too. All of them are off in chip reset and while ``test_mode`` is high.

Timing exceptions inside one clock
==================================

Sign-off asks for a proof or an assertion for each multicycle or false path that stays inside one clock (its exceptions check lists nine such lines). Each one, with what backs it:

.. list-table::
   :header-rows: 1

   * - exception
     - backed by
   * - radio words, multicycle 4 (setup) and 3 (hold) from ``rf_clk`` to ``clk``
     - assertions in ``clock_reset``: captures only in phases 3 and 8, each three cycles after an ``rf_clk`` rise
   * - ``rf_iq``, multicycle 3 and 2 from ``clk``
     - ``rf_iq`` is decoded from the phase counter alone and changes only entering phases 2 and 7; the ``rf_clk`` assertion in ``clock_reset`` ties the rises to phases 0 and 5
   * - ``rctl_data`` and ``rctl_le``, multicycle 5 and 4 from ``clk``
     - assertions in ``clock_reset`` on ``rctl_fall`` and on every change of the two outputs, which may change only at the edge entering phase 5. They are off only in chip reset and test mode, so they also hold through a soft reset
   * - ``spi_cs_n`` to the reset of the falling-edge MISO register, multicycle 2 and 1 on ``spi_sck``
     - proof below, and the testbench's check that ``spi_miso`` is low during every command byte
   * - capture mode, false path to every scan input (``SCD``)
     - proof below

The MISO register is released by ``spi_cs_n`` falling, which the specification allows up to 30 ns after an SCK rise. The falling SCK edge 20 ns after that rise may therefore see the register still in reset, or just released. Either way its output stays 0, because the register's reset value is 0 and its data input is 0 at that edge (the first bit of a transfer is a command bit, and ``spi_miso`` is low for the whole command byte). So only the next falling edge, 40 ns later, can take a value that differs from reset, and recovery and removal are checked against that edge. The testbench checks that ``spi_miso`` stays low through the command bytes of every read.

In capture mode ``scan_en`` is held at 0 by case analysis. It reaches the scan flip-flops through an AND with ``test_mode`` (``u_scan_enable_gate`` in ``baltrum_chip``) and then only through the buffers of its tree, so every scan flip-flop's ``SCE`` pin is 0. The kit's scan flip-flop takes ``SCD`` only while ``SCE`` is 1, so nothing launched into ``SCD`` can be captured in that mode.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - asserts
     - releases
     - clears
   * - ``rst_n_core``
     - ``rst_n`` low, at once
     - second ``clk`` edge after ``rst_n`` rises (``sync_2ff`` with its input tied high)
     - every ``clk`` register outside the datapath (``radio_ctrl`` and BIST included), and the SPI holding registers and MISO below
   * - ``dp_rst_n``
     - with ``rst_n_core``, or one edge after ``CTRL.soft_reset`` is set
     - one edge after ``CTRL.soft_reset`` is cleared
     - lanes, ``slot_scheduler``, ``context_manager``, ``channel_quality``
   * - SPI frame
     - ``spi_cs_n`` high, at once
     - ``spi_cs_n`` low, while SCK is idle
     - bit counter, stage, both shift registers
   * - SPI holding
     - ``rst_n_core`` low
     - with ``rst_n_core``
     - request toggle, ``req_we``, address, write data, ``taken``
   * - MISO
     - ``spi_cs_n`` high or ``rst_n_core`` low, at once
     - the later of the two releases
     - the falling-edge MISO register

In test mode ``rst_n_core`` and ``dp_rst_n`` are taken straight from the ``rst_n`` pin, so that scan controls every asynchronous reset.

The SCK domain has no clock of its own outside a transfer, so it cannot release a reset through a synchronizer. Its frame state is reset by ``spi_cs_n`` directly, and the chip reset reaches it in two ways. A ``clk``-side flag (``cs_wait``) is set by ``rst_n_core`` and cleared once the synchronized ``spi_cs_n`` has been high for three consecutive cycles. The first SCK edge of every transfer loads the inverted flag into ``taken``, and no later edge reads the flag. ``rst_n_core`` also clears ``taken`` and the MISO register directly. A request is sent only while ``taken`` is set, and MISO shows read data only while it is set, so a transfer that began before ``spi_cs_n`` was seen high after reset makes no access. A transfer under way when ``rst_n`` falls makes none from then on and drops MISO at once. For example, when ``rst_n`` falls 5 ns after the SCK rise of bit 26 of a read and rises 42 ns later, MISO goes low at the fall, the falling edges after the release load 0 because ``taken`` is clear, and the prefetch toggles stop. Because the flag can only clear while ``spi_cs_n`` is high, a transfer is either taken whole or refused whole. When ``spi_cs_n`` falls within the three-cycle window, the first SCK edge may see the flag either way, and the transfer then goes either way as a whole.

MISO is cleared through a gate from ``spi_cs_n`` and ``rst_n_core``, because it must drop as ``rst_n`` falls in the middle of a read. Its release by ``rst_n_core`` inside a transfer is harmless, because its data input includes ``taken``, which is 0 at that release.

SPI target
==========

Transfers
---------

The SCK side counts bits in three stages: command and address (16 bits), the dummy byte (8 bits, reads only) and data words (32 bits, repeating). At the 16th rising edge the address is loaded into the holding register ``req_addr``. For a write, each 32nd data bit is taken straight from ``spi_mosi`` into ``req_wdata`` at the same edge, and the request toggle flips. Each word after the first increments the address in that same edge. Since the toggle and holding registers are not reset by ``spi_cs_n``, a word whose last bit has been taken is carried out even when ``spi_cs_n`` rises 2 ns later, and a word cut short never toggles the request.

A read toggles the request at the 16th edge to fetch the first word. At the last dummy-byte edge (edge 24) the output shift register loads the host registers' read data register, the address increments, and a new request fetches the next word. MISO is a falling-edge register that shows the top bit of the output shift register during data words of a read that was taken, and is low otherwise. From then on, every 32nd edge loads the prefetched word and requests the next, so the core has a whole word time (1.28 us at 25 MHz) for every later access. Note that the prefetch reads two words past the end of every read transfer. No register has a read side effect, but a prefetch into a refused region sets ``STATUS.refused_read``.

On the ``clk`` side the toggle passes through ``sync_2ff``, and an edge detector gives ``host_regs`` a one-cycle request. The address, direction and write data come straight from the SCK holding registers. They changed with the toggle, at least two ``clk`` edges before the request is seen, and do not change again until the next toggle.

Read budget against the dummy byte
----------------------------------

The first read word must be in the read data register before SCK edge 24, which comes eight SCK periods (320 ns at 25 MHz) after the edge that requested it. We count the worst case in ``clk`` cycles of 8.333 ns, with the toggle arriving just after a ``clk`` edge and the first synchronizer stage missing it once:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` edges after SCK edge 16
   * - synchronizer stage 1 (one edge lost to metastability)
     - 2
   * - synchronizer stage 2, request seen
     - 3
   * - ``host_regs`` decodes and registers the unit select
     - 4
   * - the unit acknowledges N cycles after its select rises
     - 4 + N
   * - read data register loaded
     - 5 + N
   * - setup to SCK edge 24 and skew between the domains (about 1 ns)
     - 
   * - limit: 8.333 ns x (5 + N) + 1 ns < 320 ns
     - N at most 33

The slowest unit is the context manager behind a swap. A host access waits until the swap ends, at most 22 cycles after the slot strobe, and the read then takes three cycles (macro request, macro read, acknowledge with the registered data), so N is at most 25 and the read is ready 250 ns after edge 16, with 70 ns to spare. The SPI bench reads a streamed burst through a unit model that acknowledges N cycles after its select. It passes at N = 34 and fails at N = 35 for its particular phase alignment, which agrees with the count above.

Writes need no acknowledge. The next word is at least 1.28 us away, and ``host_regs`` checks with an assertion that no request arrives while the previous one is still waiting for its unit.

Host registers and the host bus
===============================

``host_regs`` decodes each request in its first cycle. A host register (0x00 to 0x07) is read or written at once, and a refused access completes at once with its status word. Any other access registers one select, the unit-local address and the write data, and holds the select until the unit's ``hack``. Read data is captured into the read data register in the acknowledge cycle.

.. list-table::
   :header-rows: 1

   * - word address
     - select
     - local address
   * - 0x0020-0x0035
     - ``sched_sel``
     - address - 0x20 (0 to 21)
   * - 0x0036-0x003F
     - ``cq_reg_sel``
     - address - 0x36 (0 to 9)
   * - 0x0040 + 16 l + n
     - ``lane_reg_sel[l]``
     - n
   * - 0x0800 + 512 l + n
     - ``lane_buf_sel[l]``
     - n
   * - 0x1000-0x13FF
     - ``cq_stats_sel``
     - address - 0x1000
   * - 0x1400-0x147F
     - ``cq_hop_sel``
     - address - 0x1400
   * - 0x1480-0x14FF
     - ``cx_sel``
     - address - 0x1480

Words 0x08 to 0x1F of the host register range held no register in release 1.3, so we treat them as unmapped; release 1.4 puts the sync thresholds at 0x10 and 0x11 (interface specification, Sync thresholds). When more than one refusal applies, the first in this order is returned: unmapped (``0xBAD00003``), a memory address while BIST holds the lock (``0xBAD00002``), a unit in soft reset (``0xBAD00001``). A memory access during a BIST started over SPI is therefore reported as a BIST refusal, although the datapath is also in soft reset. Soft reset counts from ``CTRL.soft_reset`` itself until ``dp_rst_n`` has released, so no unit is selected in the cycle in which it enters or leaves reset. ``STATUS.soft_reset_active`` shows the same condition.

``IRQ_STATUS`` is updated as ``(status & ~cleared) | events``, so an event in the cycle of a W1C of the same bit leaves the bit set. ``host_irq`` is the registered OR of ``IRQ_STATUS & IRQ_ENABLE`` and follows a change one cycle later. ``STATUS`` flags work the same way.

Memories and BIST
=================

Each SRAM wrapper holds the macro (``u_macro``), its collar (``u_collar``) and the output register. ``A_DLY`` is tied high, ``A_CLK`` and ``A_BIST_CLK`` both take ``clk``, and ``dout`` is a register loaded from ``A_DOUT`` with nothing in between, because the macro's 6.45 ns (6.48 ns for the 512x64) clock-to-output leaves no room for logic. Read data is thus valid two edges after the edge that launches the request. The 512x32 wrapper ties its bit mask to all ones, and the 64-bit wrappers pass theirs through.

Collar sequence
---------------

A start from ``mbist`` reaches all seven collars in the same cycle. Each collar then takes its macro through this sequence, one access a cycle:

.. list-table::
   :header-rows: 1

   * - cycles
     - state
     - ``A_BIST_EN``
     - accesses
   * - 1
     - quiet in
     - 0
     - none; functional ``A_MEN`` is forced low from here until the end
   * - 1
     - enter
     - 1 (changes)
     - none
   * - 1
     - settle
     - 1
     - none
   * - 10 x words
     - run, March C-: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)
     - 1
     - one a cycle
   * - 2
     - drain, the last reads are compared
     - 1
     - none
   * - 1
     - exit
     - 0 (changes)
     - none
   * - 1
     - exit settle
     - 0
     - none, then ``done``

Both enables are thus low in the cycle before, the cycle of and the cycle after every ``A_BIST_EN`` change. Two assertions in the collar check this at the macro's pins, including the functional ``A_MEN`` after its gating. Reads are compared two cycles after they are issued, against the wrapper's ``dout`` register, with an expected word of all zeros or all ones that ``invert_expect`` inverts. The last two elements write zeros and read them back, so every memory is left cleared. A 512-word collar takes 5,120 access cycles, and ``mbist`` sees 5,128 cycles from the start to the end of a run (measured in the BIST bench). The 64-word collars finish after about 650 cycles and wait.

Start rules and the lock
------------------------

``mbist`` takes a start on a rising edge of ``bist_start`` (through ``sync_2ff``) while ``test_mode`` is high, or on a write of ``BIST_CTRL.start`` while ``CTRL.soft_reset`` is set. Any other start, including one during a run, is refused and counted in ``BIST_STATUS[31:16]``, which saturates at 65,535. ``mem_locked`` is the running flag: it rises the edge after a start is taken and falls the edge after the cycle in which all seven collars report done, so host memory accesses are refused up to and including that cycle. The same edge raises ``bist_done`` (pin and ``STATUS``) and the ``IRQ_STATUS`` bit 11 event. The fail flag and the per-memory fail bits hold until the next start. ``mbist`` and the collars are reset by ``rst_n_core`` only.

Test mode
=========

In test mode the SPI registers take ``clk`` through ``clock_mux`` (``sg13g2_mux2_1``), selected by ``test_mode``, which must not change while either clock runs. The SPI frame registers keep their ``spi_cs_n`` reset, so ``spi_cs_n`` must be held low for scan. MISO is a falling-edge register, which the scan chains have to place accordingly. During shift (``test_mode`` and ``scan_en`` high) the six scan outputs are driven from ``u_scan_tail_0`` to ``u_scan_tail_5``, each an ``sg13g2_tielo`` that the scan flow replaces with a chain end, onto ``rf_iq``, ``rctl_data``, ``rctl_le``, ``host_irq``, ``bist_done`` and ``spi_miso`` in that order. With ``test_mode`` high and ``scan_en`` low, ``host_irq`` shows the BIST fail flag.

Pad ring
========

``baltrum_chip`` places one pad per signal and the 18 supply pads, with the side assignment of the floorplan. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``. The supply pins of every pad are left unconnected in the RTL, since the layout joins them to the pad ring, and the supply pads carry ``(* keep *)``.

.. list-table::
   :header-rows: 1

   * - side
     - signal pads (instances ``u_pad_<port>``, ``u_pad_<port>_<bit>``)
     - supply pads
   * - north
     - ``rf0_d[5:0]``, ``rf1_d[5:0]``, ``rf_clk``, ``rf_iq``
     - ``u_pad_vdd_north``, ``u_pad_vss_north``, ``u_pad_iovdd_north``, ``u_pad_iovss_north``
   * - east
     - ``rf2_d[5:0]``, ``rf3_d[5:0]``, ``rctl_clk``, ``rctl_data``, ``rctl_le``
     - ``u_pad_vdd_east``, ``u_pad_vss_east``, ``u_pad_iovdd_east``, ``u_pad_iovss_east``
   * - south
     - ``clk``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - ``u_pad_vdd_south0``, ``u_pad_vdd_south1``, ``u_pad_vss_south0``, ``u_pad_vss_south1``, ``u_pad_iovdd_south``, ``u_pad_iovss_south``
   * - west
     - ``rst_n``, ``test_mode``, ``scan_en``, ``bist_start``, ``host_irq``, ``bist_done``
     - ``u_pad_vdd_west``, ``u_pad_vss_west``, ``u_pad_iovdd_west``, ``u_pad_iovss_west``

The kit's pad models declare the pad and supply pins as inout. The simulator accepts an input port on an inout pad pin only with its ASSIGNIN check waived, which ``baltrum_chip`` does locally, and the synthesis reader needs the pads' Liberty, which has no supply pins, so the instances name none.

Unit tests
==========

The unit benches are in tests/unit/infra and run with ``tests/unit/infra/run.sh``, which builds each one with Verilator (``--binary --timing``) into build/unit_infra. The BIST bench uses the kit's SRAM models, and the clock bench the kit's cell models.

.. list-table::
   :header-rows: 1

   * - bench
     - what it checks
   * - ``spi_tb``
     - over the pins: first read after reset returns ``ID``, MISO low during command, address and dummy byte, register write and read back, a six-word write and a streamed six-word read behind a unit that acknowledges 34 cycles after its select, single-word writes with ``spi_cs_n`` rising 2 ns and 20 ns after the last SCK rise at ten offsets against ``clk``, a word cut one bit short (nothing written), a two-word burst with the second word cut, a write begun before ``rst_n`` rose (refused), a write whose first SCK edge met the reset flag (refused whole), ``rst_n`` pulsed in mid-read (MISO low, next read exact), and two refusals
   * - ``host_regs_tb``
     - every refusal and its status word, that a refused access selects no unit, an access in the first cycle after the datapath reset releases (taken), the decode and local address of every unit range, ``STATUS`` W1C, ``CTRL`` fields and ``clear_counters``, an event in the cycle of its W1C, ``host_irq``, ``BIST_CTRL`` and ``BIST_STATUS``
   * - ``bist_tb``
     - refused starts (SPI outside soft reset, pin outside test mode, start during a run), an SPI-started run on all seven kit models that passes and clears memories filled with non-zero data, functional reads held across the start and a functional write during the run, the lock in the end cycle and its release in the next, a failing run with ``invert_expect`` (all seven fail bits), and a pin-started run in test mode
   * - ``clock_reset_tb``
     - reset release after two edges, three frames of every forwarded clock and strobe against the table above, the datapath reset, the test-mode reset bypass, SPI clock selection and the scan-output muxes

All four pass. The checks were seen to fail on purpose as well. ``spi_tb +break_check`` expects one wrong bit in the streamed read and fails on it, and ``clock_reset_tb +bad_rctl`` moves a control-bus change to phase 3, which fires ``rctl_launch_phase``. Versions of the RTL with a known fault, kept out of the repository, were each caught: a request toggle reset by ``spi_cs_n``, a missing refuse bit, a word ended one bit early, a collar that skips the enter cycle (caught by the quiet-cycle assertion), no read comparison, a last element that writes ones, and functional ``A_MEN`` not gated.

Not covered here
----------------

The unit benches do not cover the SPI target and ``host_regs`` together with the real units, nor the chip from its pins with the pad models. That is left to the top-level testbench. Scan shift, the scan-out muxes with real chain ends, and the BIST run on the final netlist are also not yet run. The read budget was measured with a unit model at one phase alignment, not swept over all of them. Nothing on the host bus times out, so a unit that never acknowledges would stall the SPI target until ``rst_n``.

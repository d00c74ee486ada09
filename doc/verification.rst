========================
Baltrum-MLR verification
========================

The top-level testbench drives ``baltrum_chip`` only through its pins, the way the board does. Four radio models feed it modulated samples, an SPI host model configures it and drains the packet buffers, and monitors watch the control bus and the forwarded clocks. Everything the host can see is compared against a reference model written from the interface specification. The bench was written from that specification and from the design review, without reading the RTL or its unit benches.

Structure
=========

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/baltrum_tb.sv``
     - top module ``baltrum_tb``: clock with its stop, power-up edges, pins, the design as ``dut``, models and monitors, the test-mode check, run selection, watchdog and verdict
   * - ``tb/baltrum_bench_pkg.sv``
     - register map, mismatch log, the air samples of each radio and the decoded control frames
   * - ``tb/spi_bus.sv``, ``tb/spi_host.sv``
     - SPI mode 0 host at 25 MHz, asynchronous to ``clk``, with cut transfers, a chosen chip-select hold and a chosen start time
   * - ``tb/bench_pins.sv``
     - the reset, test and level pins that the bench classes drive and watch
   * - ``tb/radio_model.sv``
     - one radio: takes ``rf_iq`` at each ``rf_clk`` rise and drives the I or Q word after its own delay of 2 to 12 ns, with random data from a stream of its own between the hold and that delay. Both changes fall on falling edges of ``clk`` (`Bench time`_)
   * - ``tb/rctl_monitor.sv``
     - decodes control frames and checks that ``rctl_data`` and ``rctl_le`` change only where ``rctl_clk`` falls, frames of exactly 16 bits, two idle periods between frames and bits [4:0] zero
   * - ``tb/core_frame_checker.sv``
     - ``rf_clk``, ``rf_iq`` and ``rctl_clk`` against the core-frame phase table in every cycle after reset, ``host_irq`` low while no interrupt is enabled, ``bist_done`` low before the first BIST and high after it
   * - ``tb/air_packet.sv``
     - one packet as the peer sends it, its faults and what the host should read of it. A run can give the payload as the bits wanted on the air, and the reference model then chooses the bytes that whiten to them
   * - ``tb/baltrum_reference.sv``
     - reference model: whitening, CRC-24, CRC-16, HEC, the (15,10) code, packet assembly, channel selection, whitening seeds, schedule fetch with holds, skips and underruns, statistics bytes and the rebuild rule
   * - ``tb/baltrum_modulator.sv``
     - GFSK with a BT 0.5 Gaussian filter and DPSK with the ideal phase at each symbol centre, carrier and symbol-rate offsets, amplitude and noise, quantized to 6-bit words
   * - ``tb/baltrum_scoreboard.sv``
     - expected packets and lane counters, matched against descriptors, headers and payload read from the buffers
   * - ``tb/baltrum_env.sv``
     - register access, the slot engine, the host drain loop and the end-of-run comparisons
   * - ``tb/baltrum_runs.sv``
     - the runs
   * - ``tb/baltrum_corner_runs.sv``
     - scenarios that step the chip cycle by cycle, run inside the main runs: ``bist_traffic`` (`BIST beside lane traffic`_), ``lane3_resets``, ``tail_bytes``, ``bist_commit`` and ``swap_phases`` (`Lane bench`_)
   * - ``tb/baltrum_xtb.sv``
     - extra bench ``baltrum_xtb``: ``gfsk_drift`` and ``dpsk_weak`` (`Release 1.2`_)
   * - ``tb/bist_faults_tb.sv``
     - bench ``bist_faults_tb`` (`BIST against faulty memories`_), now used only by the BIST simulations of our own checks: the design as ``dut``, BIST started from the pin and over SPI, the fault plan of each run and the checks of the result
   * - ``tb/sram_fault_inject.sv``
     - the fault plan (package ``sram_fault_pkg``) and the injector that is bound into every instance of the kit's SRAM model
   * - ``tb/sram_models.sv``
     - the project's own simulation models of the three SRAM macros, which take memory faults from plusargs (`Faulty memories in the main bench`_); sign-off uses them in place of the kit's

The slot engine follows the schedule that a run writes. At each fetch point it asks the reference model for the next slot: underrun or entry, which lanes are held, the channel and whitening seed of every scheduled link, and the control frames in order. At the boundary it compares the frames seen on the bus, counts the statistics of the slot that ends, cuts what a free lane was receiving and hands each radio the tuning of its last frame. The peer of a link then transmits its planned packet on the channel that the reference model predicts, and the radio passes it on only if it is tuned to that channel, so a wrong channel shows up both as a frame mismatch and as a lost packet. The engine refuses a plan in which a fetch point falls within 500 cycles of a packet's sync or end, because the hold decision is then not defined by the air alone.

While a run goes on, the host polls ``IRQ_STATUS``, clears what it saw, reads the descriptors of the lanes that raised a bit, reads header and payload of every full half and frees it. Each full half must match an expected packet exactly in descriptor, header and payload bytes. Packets of one descriptor can follow each other on a lane, so a half is paired with the oldest expected packet of its lane that it matches in all three, or failing that with the oldest of its descriptor. An older expected packet that is not in the other half, read in the same drain, was never stored. It is reported at that drain with its send time, rather than paired with the half of a later packet. At the end every expected packet must have been read, the lane counters must equal the scoreboard's, and ``SKIPS``, ``UNDERRUNS``, the selection state of every link (hop-map word 1) and the statistics bytes of the links used must equal the reference model's. Each check prints a ``MISMATCH`` line, and the last line is ``BENCH PASS`` only with none.

Before each run the modulator is checked against an ideal discriminator, and the access code of every packet sent is decoded again from its own samples, whose error count is printed beside any packet the chip misses. A fault of the bench's own signal then shows up as a bench fault rather than as a receiver fault.

Runs
====

Every bench begins with power-up edges. ``rst_n`` starts high and falls an eighth of a cycle after time zero, ``spi_cs_n`` starts low and rises at the same time, and ``test_mode`` is high until a quarter of a cycle, before the first clock edge. A two-state simulator sees no edge of a reset that is active from time zero, and the core and datapath resets come from registers whose own start values would decide whether they fall at all, so ``test_mode`` lets ``rst_n`` reach them directly while ``clk`` has not started. With these edges every run of the four benches passes in Verilator from zeros, from all ones (``+verilator+rand+reset+1``) and from random start values (``+verilator+rand+reset+2``, seeds 1 to 6). Without them 11 of the 12 main runs failed from all ones, because the SPI frame registers kept their start values while ``spi_cs_n`` stayed high, and the first transfer read 0.

``test_mode`` changes only with ``clk`` stopped and ``spi_cs_n`` high (interface specification, Test mode). The clock generators of ``baltrum_tb`` and ``baltrum_xtb`` hold ``clk`` low while the bench asks for a stop, and both benches flag a change of ``test_mode`` within a period of a ``clk`` edge or with ``spi_cs_n`` low.

Each run is selected by ``+test=NAME`` and has a simulated-time watchdog. ``+seed=N`` reseeds the random choices (links, access words, payloads, carrier and rate offsets, modulation index, amplitude, radio delays); the default is 1. Where a run needs many slots it shortens ``SLOT_LEN`` below 75,000 cycles and ``RETUNE_LEAD`` with it, as the table says, because a slot of 75,000 cycles costs about a second of simulation.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - answers
   * - ``workload``
     - Four 8DPSK links, one per lane, in slots of 13,000 cycles. A 3-DH1 (80 bytes) on every lane is left in the buffers, then a 3-DH5 (200 bytes) on every lane runs across six slot boundaries. Once all four lanes are in their payloads the host drains the first packets, streams reads of the halves being filled and requests rebuilds of four other links. The run prints ``cycles_per_sample`` (worst lane), ``samples_dropped`` (sum), ``peak_start_ns`` and ``peak_end_ns``. The figures are read after ``lane_enable`` has been cleared, so that the counters stand still while they are read.
     - throughput and the power window (R9, R10)
   * - ``modulations``
     - BR GFSK (DH1), LE 1M, pi/4-DQPSK (2-DH1) and 8DPSK (3-DH1) with carrier offsets of +-75 kHz, symbol-rate offsets of +-50 ppm, modulation index and amplitude at both ends of their ranges, some with noise, then the same links on other lanes. Then six LE 2M packets per lane in one slot, one at each of the six sample offsets, on all four lanes. Two more slots carry 3-DH1 and 2-DH1 packets at the weakest signal allowed (amplitude 12, noise 20 dB down, that is 0.85 codes rms in each of I and Q, with the largest carrier and rate offsets) on radios 3 and 0. Every access address and sync word must be found and ``DROPPED`` must stay 0. Slots of 44,000 cycles.
     - R4
   * - ``errors``
     - A CRC failure (BR and LE), a HEC failure, a length above the type's most and an unused type, each counted and each raising the failure count of its link and channel. With a failure threshold of 1 every failure rebuilds its link's map, and the staging words must hold the map that the rebuild rule gives for the statistics read back. Three packets into two halves on lane 3 (one dropped, counted, its IRQ bit set), a schedule underrun, a rebuild with too few channels (staging words untouched, ``REBUILD_FAILED``) and an LE rebuild with exactly two channels left. Slots of 30,000 cycles.
     - statistics, rebuild, overflow, underrun
   * - ``packet_types``
     - Every Classic type that the first runs leave out: DM3, DH3, DM5 and DH5 on a BR link, DM1, 2-DH3 and 2-DH5 on a 2 Mb/s link, 3-DH3, 3-DH5 and DM1 on a 3 Mb/s link, then a CRC failure and a HEC failure on EDR links. The DM packets carry one bit error in every (15,10) block, two of them also a wrong copy of some header bits. A fourth link has one channel in its map and hears nothing for three slots, so its interference count reaches a threshold of 2 and rebuilds its map. In the fourth slot it receives a DM3 of 17 bytes on radio 3, with one bit error in every block (parity bits included) and a short last block. Slots of 38,000 cycles. The run then goes on with ``tail_bytes`` (`Proofs of the survivors`_).
     - FEC, interference rebuild, the last payload word
   * - ``holds``
     - Two links swapping between radios 1 and 2 every slot. A 3-DH5 on radio 0 with other links in the next four entries (four skips, no frame for radio 0, good CRC) and a 60-byte LE PDU on radio 3 over three boundaries. An LE packet that is in progress at the fetch point and ends between the frames and the boundary (held, skip counted), and one that starts after the frames (not held, cut at the boundary, counted in ``ABORTS``). ``LANE_STATE`` is read during the hold. Slots of 20,000 cycles with the fetch 8,000 cycles before the boundary.
     - R3
   * - ``whitening``
     - Four BR links whose clock offsets are 16 slots apart, one per radio, over 16 slots of 21,600 cycles, so that every Classic seed is used. Then four LE 2M links on one hop sequence, ten steps apart, over ten slots of 11,000 cycles, so that every LE data channel is used. Every HEC and CRC must pass, and the run checks that its own plan reached all 64 seeds and 37 channels.
     - R5
   * - ``hopmaps``
     - A round trip of every context, hop-map, statistics and staging field of four links. A rebuild on request, a lock, a second rebuild while locked (staging unchanged), a commit that is applied at its instant while the peer switches at the same slot, frames compared in every slot, the held-back rebuild after the commit, a lock with a commit that is cancelled, and a commit without a lock refused. Slots of 21,600 cycles.
     - R6
   * - ``contexts``
     - A host write of word 0 of a link loaded in lane 0 (mode LE 2M to LE 1M, a new CRC init and loop state). The next slot must use it (the packet with the new CRC init passes and ``LANE_STATE`` shows the new mode), and word 0 must read back as written, because the save was cancelled. A context read meets the swap at a boundary. Slots of 14,000 cycles.
     - context save and cancel
   * - ``spi_resets``
     - Single-word writes with ``spi_cs_n`` rising 2 ns and 20 ns after the last SCK rise, at each of the ten core-frame phases and ten sub-cycle offsets, read back. A word one bit short and a stream cut in its third word. Transfers begun too early after ``rst_n`` refused whole, the first transfer after ``rst_n`` reading ``ID``, ``rst_n`` pulsed during a write and during a read, reset values, refused accesses with their status words and ``STATUS`` bits. Soft reset with packets on the air and the host reading, then lane counters and scheduler registers back at reset values. A cut chip select followed by an exact transfer, and ``rst_n`` with packets on the air followed by the earliest transfer. The run starts with ``rst_n`` released at eight phases of ``clk``, each followed by a count of the ``clk`` rises to the first ``rctl_clk`` rise (3 or 4, spread at most 1, as the plan's Resets section states), and ends with ``lane3_resets``.
     - R1, R2, resets
   * - ``bist``
     - BIST over SPI under soft reset (memories filled first, read back zero after), a memory read during it refused, a clean packet afterwards with a BIST start during it refused and counted, a pin-started BIST in test mode with ``invert_expect`` (fail bits of all seven memories, ``host_irq`` high in test mode) and a passing pin-started BIST. After a short scan shift, whose chain contents are not judged, and a reset, two BIST runs over SPI follow back to back, and ``bist_done`` must be low 20 cycles after each start. With the done event enabled ``host_irq`` is high, and ``rst_n`` is then pulled low 0.3 of a cycle after a clock edge. Both ``host_irq`` and ``bist_done`` must be low 0.2 of a cycle later, before the next edge, because the reset asserts asynchronously. Seven BIST runs against faulty memories and a passing one follow (`Faulty memories in the main bench`_), then ``bist_commit`` and ``bist_traffic``.
     - R7
   * - ``patterns``
     - LE 1M packets of 9 bytes whose payload is chosen so that, after whitening, the air carries 40 bits of one value and then every fourth bit of the other value. Each radio gets four of them, ones and zeros at +75 kHz and -75 kHz, rate offsets of +-50 ppm, amplitudes 12, 20 and 31 and modulation index 0.45 and 0.55, then a BR DH1 with the same pattern at index 0.28 or 0.35. Such data leaves one cluster of the GFSK decision without samples for a long time, which is where a receiver that follows the carrier offset with the data can drift. Every packet must pass. Slots of 44,000 cycles.
     - R4
   * - ``boundary_syncs``
     - LE 1M links change on every radio at every boundary, and in each slot the outgoing link's peer sends an access address that ends near the next boundary. Over 12 boundaries each radio steps that end from 200 cycles before the boundary to 75 cycles after it in steps of 25 cycles. A lane may find such an address before the swap and cut the packet, or miss it, so each lane's ``SYNCS`` must equal its ``ABORTS``, while ``PACKETS``, ``CRC_FAILS``, ``HEC_FAILS``, ``BUF_DROPS`` and ``DROPPED`` stay 0. No lane may be held, and the frames, ``SKIPS``, statistics and selection states are compared as in every run. Slots of 8,000 cycles. The run then goes on with ``swap_phases``.
     - slot swap

Checks seen to fail
===================

Each kind of check was seen to fail once on a bad input. The phase-table checker and the control-bus timing checker failed on a stand-in design whose ``rf_iq`` was high one phase early and whose ``rctl_data`` changed at the rising edge. The register, SPI, status-word, interrupt and BIST checks failed on a register-file stand-in that knows nothing of soft reset or refusals. The modulator self-check failed when one 8DPSK phase change of the modulator was inverted, because it compares against its own copy of the table in the specification. The frame, descriptor, payload, counter, statistics and selection-state checks failed on the RTL, as the results below show. The test-mode check failed six times on the earlier ``bist`` run, which changed ``test_mode`` with ``clk`` running. The check for a packet missing from the buffer failed on a copy of the bench in which radio 0 sent nothing for the second of the six LE 2M packets of ``modulations`` in slot 3. It named that packet, where the earlier pairing had compared each of the next three halves with the packet before it (three header mismatches) and reported the fifth packet as never read. The asynchronous-reset check of ``host_irq`` failed on sign-off's mutant 103 (``host_irq`` without reset), and the DM packet on radio 3 was lost on mutant 98 (the lane 3 FEC decoder never ends a block). The ``patterns`` run failed on mutant 97 (the lane 3 GFSK decision means never updated), where the zeros packet at -75 kHz and amplitude 12 on radio 3 ended with a bad CRC. The ``boundary_syncs`` run failed on the RTL itself at seed 1, as described under `Sync at a swap`_, until the lane was mended.

Readings of the specification
=============================

Where the interface specification leaves a choice, the bench takes the reading below.

- An 8DPSK or pi/4-DQPSK payload whose bit count is not a multiple of the bits per symbol would be padded with zero bits. The runs only use lengths that need no padding, and the trailer is two symbols of zero bits.
- The preamble alternates into the first bit of the access address or sync word, and the Classic trailer alternates out of sync bit 63.
- The peer of a malformed Classic packet (unused type or too long) stops soon after the field that makes it invalid. The lane counts it in ``CRC_FAILS`` and stores nothing.
- A lane ends a packet, for the hold decision, within 500 cycles of its last bit on the air. The bench refuses a plan whose fetch point falls closer than that to a sync or an end.
- Whether a slot in which a lane stays held counts as a slot without sync is not stated, so the bench accepts either for those slots. Every other slot is counted exactly.
- Frames in an underrun slot may be sent with receive off or not at all, but none may turn receive on. The channel and LE bits of a frame with receive off are not compared.
- Clearing ``lane_enable`` stops a lane's counters without counting drops. The workload freezes the counters this way before it reads them.
- The earliest transfer after ``rst_n`` starts 12 core cycles after ``rst_n`` rises, and the too-early one 1 cycle after. The specification states the three cycles as seen by the core, not at the pins.
- Radios send zero words while they have nothing to send.
- An access address or sync word that ends within a few hundred cycles of a slot boundary may be found by the outgoing link before the swap, and is then cut and counted in ``ABORTS``, or it is missed. The specification does not fix the sync latency, so the ``boundary_syncs`` run accepts either. A radio retuned at the boundary hears nothing more of the old packet, so the bench stops its samples there.

Where the chip holds a lane that the model thought free, or frees one that it thought held, the bench reports it once and then follows the chip, so that one fault is not reported again in every later slot.

Not checked
===========

- A schedule entry written in the very cycle of its fetch, and a statistics update meeting a host write of the same word, cannot be placed to the cycle from the SPI pins, so these orderings are only met by chance.
- A lane write and a host read of the same buffer word meet in the workload, but the data of a half still being filled is not compared.
- A register access in the first cycle after the soft reset ends cannot be timed from the pins. The bench checks instead that the lanes take the first sample strobes after the release and that the next transfer is exact.
- The design review asks for a Classic link over 64 consecutive slots. The whitening run uses four links over 16 slots instead, which reaches the same 64 seeds in a quarter of the time.
- Scan shift and capture are left to the scan simulation.

Running
=======

The bench builds from the RTL files in ``design.json``, the kit's SRAM and pad models and the bench files in the order of the structure table, with ``baltrum_bench_pkg.sv`` first and ``baltrum_tb.sv`` last::

    verilator --binary --timing --timescale 1ns/1ps --top-module baltrum_tb \
        RTL_FILES KIT_MODELS tb/baltrum_bench_pkg.sv tb/spi_bus.sv tb/bench_pins.sv \
        tb/spi_host.sv tb/air_packet.sv tb/baltrum_reference.sv tb/baltrum_modulator.sv \
        tb/baltrum_scoreboard.sv tb/baltrum_env.sv tb/baltrum_runs.sv tb/radio_model.sv \
        tb/rctl_monitor.sv tb/core_frame_checker.sv tb/baltrum_tb.sv -o sim
    obj_dir/sim +test=workload +period_ns=8.333

The runs are ``+test=`` ``workload``, ``modulations``, ``errors``, ``packet_types``, ``holds``, ``whitening``, ``hopmaps``, ``contexts``, ``spi_resets``, ``bist``, ``patterns`` and ``boundary_syncs``. The simulator runs the same files unchanged.

Results
=======

Results against the RTL as it stood when the bench was first run, seed 1, one run after another on the shared machine. For the column headed assertions off, each run was repeated with ``+verilator+noassert``, to see what follows the first assertion. The kit's standard-cell Verilog could not be read by Verilator (its user-defined primitives), so the three kit cells that the RTL instantiates were given behavioural stand-ins outside the repository for these runs. The lane demodulation was still being tuned, so these results record the state of the RTL at that point, not a final verdict.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall (s)
     - assertions on
     - assertions off
     - mismatches seen with assertions off
   * - ``workload``
     - 1.98 ms
     - 3.1
     - fail
     - fail
     - 8DPSK payloads with CRC flagged bad, a 3-DH5 that never ends, dropped samples
   * - ``modulations``
     - 1.74 ms
     - 2.7
     - fail
     - fail
     - a 3-DH1 sync missed at -75 kHz and +50 ppm, dropped samples
   * - ``errors``
     - 1.40 ms
     - 2.0
     - fail
     - fail
     - dropped samples only
   * - ``packet_types``
     - 1.96 ms
     - 2.4
     - fail
     - fail
     - a 3-DH3 with CRC flagged bad, dropped samples
   * - ``holds``
     - 1.59 ms
     - 1.9
     - fail
     - fail
     - 3-DH5 length misread, the 60-byte LE PDU never found, dropped samples
   * - ``whitening``
     - 4.56 ms
     - 6.8
     - fail
     - fail
     - dropped samples only; every seed and channel decoded
   * - ``hopmaps``
     - 2.30 ms
     - 3.7
     - pass
     - pass
     -
   * - ``contexts``
     - 0.60 ms
     - 0.9
     - fail
     - fail
     - one dropped sample
   * - ``spi_resets``
     - 0.73 ms
     - 1.2
     - fail
     - pass
     -
   * - ``bist``
     - 0.82 ms
     - 1.4
     - fail
     - fail
     - one dropped sample, one extra sync

All ten runs took 26 s one after another with assertions off, and the longest, ``whitening``, 6.8 s. With ``+seed=2``, ``errors``, ``spi_resets`` and ``bist`` pass and ``holds`` and ``hopmaps`` fail only on dropped samples, so the hold, skip and abort predictions of the ``holds`` run agree with the chip whenever its packets are decoded. With assertions on, every run but ``hopmaps`` stops about 45 cycles after a context swap, where an assertion of the access correlator reports an entry arriving before the previous correlation has finished. The simulator does not raise it in the two runs tried there (``spi_resets`` and ``contexts``), so it may be an ordering race at the swap. The workload printed ``cycles_per_sample 10.000``, ``samples_dropped 6``, ``peak_start_ns 810009`` and ``peak_end_ns 1348988``.

After the lane fixes (described in the plan's lane and bit-unit sections), every run passed at seeds 1 to 6 at that time, and sign-off's bench check passes all ten runs with assertions on (its function check, output folder build/signoff/fn3). The workload then prints ``cycles_per_sample 10.000``, ``samples_dropped 0``, ``peak_start_ns 810009`` and ``peak_end_ns 1204410``.

Two findings were the bench's own. The workload's write that stops the schedule queued behind the host's drain traffic and reached the chip four slots late, so the chip correctly ran slots that the model had not planned; the host now goes quiet 100 us before the last boundary, the peak window ends there, and a stop that lands after the next fetch point is reported as a bench-plan error. The other is a limit of the first results above: they were taken before the lane fixes and say nothing about the present RTL.

Every packet that the chip missed or flagged was also decoded by an ideal discriminator from the very samples sent, with no access-code bit error, so the misses are the receiver's. The runs that fail stay listed in ``tb/pending`` until the RTL passes them. Coverage and mutants were not measured through sign-off, because its coverage check refuses to start while a run fails. A line-coverage build of the same ten runs (Verilator's ``--coverage-line``, assertions off) reached 98% of the RTL's 1,161 coverage points, with the channel-quality unit lowest at 92%.

With the ``patterns`` and ``boundary_syncs`` runs added, every run passed on the RTL of that time at seeds 1 to 3, except ``boundary_syncs`` at seed 1 (see `Sync at a swap`_). With the lane mended all twelve pass at seeds 1 to 3, in 38.9 to 39.6 s together on a machine with a load of about 10. At seed 1 the twelve runs took 37.6 s one after another (Verilator, the RTL files of ``design.json``, assertions on), of which the ten older runs took 32.3 s, ``patterns`` 2.9 s and ``boundary_syncs`` 2.5 s. The shared machine had a load average of about 13 at the time, and the ten older runs alone took 26.5 s at a quieter moment. The simulator built the same files and passed ``patterns`` at seed 1.

Sync at a swap
==============

The ``boundary_syncs`` run failed at seed 1, the default, and passed at seeds 2 and 3. On radio 3 the access address of link 3 ended 25 cycles before the start of slot 6. Lane 3 then started a packet for link 7, the link that it had just restored, decoded 45 bytes from what radio 3 received after the swap, and stored them under link 7 with a bad CRC. The lane was held for the next six slots, so radio 3 got no frame in slots 7 to 12. The specification lets a lane search only for its own link's access address, so the run stayed as it was and the miss belonged to the RTL. The log of the run (seed 1, the RTL with Verilator) shows::

    MISMATCH at 641375.5 ns: slot 7: no frame for radio 3, so the chip held lane 3
    MISMATCH at 1004396.7 ns: lane 3 half 0: descriptor 0x8725482d matches no expected packet (expected:)
    MISMATCH at 1162124.3 ns: lane 3 PACKETS: read 0x1, expected 0x0
    MISMATCH at 1162124.3 ns: lane 3 ABORTS against SYNCS: read 0x4, expected 0x5
    MISMATCH at 1405821.0 ns: link 7 channel 21 failure count: read 0x1, expected 0x0

The lane took a sync that the correlator reported in the cycle of the restore, or in the cycle after it, while the chain had not yet seen the restore. Both came from the outgoing link's history. The lane now drops such a sync, so that it counts as missed (Lane demodulation chain, Fixes after top-level integration), and an assertion checks that no packet starts in the two cycles after a swap. On the old lane ``boundary_syncs`` failed at 10 of seeds 1 to 25, and the assertion fired at seeds 1 and 8. With the fix the run passes at seeds 1 to 25, and the ``lane`` unit testbench passes.

LE 2M at h = 0.45
=================

A sweep of every run over seeds 1 to 12, and of ``modulations`` over seeds 13 to 40, found ``modulations`` failing at seeds 4, 10 and 26 on the RTL of record 14 (and on its final netlist). Each time one clean LE 2M packet at modulation index 0.45 was missed, at amplitudes 13 to 31 and with no noise: lane 2's link 6 in slot 3 at seed 4, and lane 0's link 4 at seeds 10 and 26. The specification allows the index from 0.45 to 0.55, and the ideal discriminator read the access address with no error, so the miss was the receiver's. The correlator scored the access address at an agreeing weight of 58 to 63 with no wrong sign, under the LE limit of 64. The limit is now 54, which the plan's lane section (Lane demodulation chain, Fixes after top-level integration) derives from the true and false windows seen. With it the twelve runs pass at seeds 1 to 12, ``modulations`` passes at seeds 13 to 40, and both extra benches pass at seeds 1 to 3 (Verilator, built as sign-off builds the bench).

At seed 10 the bench reported the miss against the wrong packet: the scoreboard paired the next packet's descriptor with the missed one, so the log showed a header mismatch and a missing h = 0.55 packet. The verdict was right, but that diagnosis was misleading, and it is a weakness of the scoreboard that stays.

Bench time
==========

Sign-off asks for the main bench's runs to take under 40 s together, because gatesim and the mutant check repeat them many times. Release 1.2's twelve runs took 73 s, and release 1.3 adds 4.8 ms of simulated time to them for the scenarios that moved in, and about 0.5 ms for the faulty memories and the reset-release phases.

A profile of the ``contexts`` run (``valgrind --tool=callgrind``, which counts instructions and so does not depend on the machine's load) shows where the time goes. Of 5.77 G instructions, 99% are the design's own evaluation, three quarters of it in the simulator's active region, where the 124 gate outputs are computed as clocks before any register moves. The bench's own processes take 4%. The run had 244,000 time steps for 157,000 ``clk`` edges. The extra steps were the radio models': each radio changed its word 2 ns after every ``rf_clk`` rise and again at its own output delay, five steps a word in all, and each step costs about 45% of a ``clk`` edge, because the simulator evaluates its triggers at every step.

The radio models now change ``rf_d`` only at falling edges of ``clk``, which are time steps anyway. The word goes undefined at the first falling edge after the ``rf_clk`` rise and becomes valid at the first falling edge at or after the radio's output delay. The chip samples ``rf_d`` only at rising edges, and at each of them every radio shows what it showed before, except radio 1, which is now undefined at the edge 8.3 ns after the rise instead of valid, and the chip does not sample there. This took the run to 4.61 G instructions (-20%). Each radio also draws its undefined words from an xorshift stream of its own, seeded from ``+seed`` and its index, so that ``rf_clk`` rises before reset in a netlist run no longer shift the bench's shared stream and with it every later stimulus (`Release 1.2`_), and with it the peak window of the power check.

Nothing else in the bench is worth as much. The remaining cost is about 58,000 instructions a ``clk`` cycle in the design itself, fixed by the RTL and its gated clocks, and the simulated time is what the runs test: slots hold their packets with the retune lead and the hold margins, and every bring-up clears the memories by BIST, which the netlist runs need. The polling loops of the cycle-stepping scenarios add a few hundred thousand time steps in all, under 1% of the bench.

In the whole sign-off of release 1.3 (record 20, commit ``7d0ef54``) the twelve runs took 70 s together by sign-off's bench note, against 73 s for release 1.2's shorter runs, and 45 s in that run's repeat on a machine with less else running (the note is wall time). The aim of 40 s is missed, and the cause is the design's cost a cycle above.

Release 1.4: sync thresholds
============================

Release 1.4 adds the host registers ``SYNC_LE`` (``0x10``) and ``SYNC_CLASSIC`` (``0x11``), whose reset values are 1.3's correlator constants (interface specification, Sync thresholds). The RTL and the bench change only as patches: make applies ``eco/rtl.patch`` and ``eco/tb.patch`` to copies in ``build/eco``, and ``tb/`` stays the 1.3 bench. The reference model holds both registers, reset by ``rst_n`` alone, and predicts each sync from them, so every scenario below is checked against the model like any other traffic.

The twelve runs stay twelve. The six scenarios join two runs that already bring the chip up with links on all four radios:

.. list-table::
   :header-rows: 1

   * - scenario
     - run
     - what it checks
   * - ``sync_registers``
     - ``spi_resets``
     - reset values, field masks with the other register unchanged, streamed access, the unmapped words ``0x08`` to ``0x0F`` and ``0x12``/``0x13`` beside them (refused, and writes to ``0x08``/``0x09``, which share the registers' low offset bits, change nothing), ``STATUS.refused_read`` after reads of ``BIST_CTRL`` and ``BIST_STATUS`` as in 1.3, access in and out of soft reset
   * - ``sync_resets``
     - ``spi_resets``
     - a soft reset in traffic keeps the written values and the lanes keep using them; a word cut by ``spi_cs_n`` writes nothing; ``rst_n`` in traffic restores the reset values; the earliest access after each reset
   * - ``sync_le_weight``
     - ``contexts``
     - an LE weight of 225 (lanes 0 and 1) and 1023 (lanes 2 and 3) finds no access address, ``SYNCS`` stays, nothing is stored; with the reset value back the next packet (two bit errors) is found
   * - ``sync_classic_errors``
     - ``contexts``
     - a Classic error limit of 0 misses a sync word with one wrong sign; with the limit back at 4 a sync word with one and one with four are found
   * - ``sync_mid_traffic``
     - ``contexts``
     - ``SYNC_LE`` set to ``{0, 1023}`` inside an LE packet: that packet is stored whole, ``SYNC_CLASSIC`` reads unchanged and the BR sync after it is found, and the next LE packets are missed
   * - ``sync_noise``
     - ``contexts``
     - weight 0 and error limit 127: every lane syncs on noise and is held (no frame, ``SKIPS`` exact, syncs less failures less aborts 0 or 1); with the reset values back and the lanes cut by ``lane_enable``, packets are found again

The four ``contexts`` scenarios share one bring-up (178 us) and one set of end checks. Together the scenarios add about 1.1 ms of simulated time (``contexts`` from 656 to 1,438 us, ``spi_resets`` from 1,930 to 2,251 us), more than we aimed at, mostly in BR sync words of 72 us and slots of 117 us. On a quiet machine the bench's CPU time went from 31.0 s to 32.6 s (+5%).

The 1.3 bench, unchanged, passes on the patched RTL (``make eco-bench13``) and on the ECO's final netlist (``make eco-gatesim13``, sign-off's netlist simulation with the 1.3 bench). A one-word read fetches the two words after its address, so the 1.3 bench's reads of ``BIST_CTRL`` and ``BIST_STATUS`` reach ``0x08`` and ``0x09`` in every run, which is why the registers are at ``0x10`` and ``0x11``. ``make eco-address-probe`` runs the 1.3 bench on a copy of the patched ``host_regs`` that stops at any request to ``0x10`` or ``0x11``. It passes, and the same probe moved to ``0x08`` fails every run.

Checks seen to fail: on the 1.3 RTL the new scenarios report 25 mismatches in ``spi_resets`` and 32 in ``contexts``. Nine faults made by hand in copies of the new logic were each caught: in the correlator, the weight comparison ignored, ``<=`` turned into ``<``, the Classic weight taken from ``SYNC_LE``, the mode select of the error limit swapped and an LE limit bit stuck; in ``host_regs``, a reset value off by one, the decode aliasing ``0x18``, the ``SYNC_CLASSIC`` read multiplexer and a write-mask bit. Sign-off's own mutant draw on the patched design gave 27 of 30 and 15 of 20, the 1.3 bench's counts and survivors, and drew no mutant in the new logic.

Readings of the specification:

- A Classic bit error between two opposite bits can come out as a term of magnitude 1, which is not a wrong sign, so an error limit of 0 need not miss it. The bench puts its bit errors inside runs of equal bits, where they give strong wrong terms.
- On noise an LE packet is usually still being received when ``lane_enable`` cuts it, so an LE CRC failure on noise was seen at only 1 of 24 lane and seed pairs; BR lanes show a HEC failure at every seed. The bench checks the identity above rather than a count of each kind.
- The first ``clk`` cycle after a reset cannot be reached from the pins. After the soft reset's release the earliest read had its address 89 cycles after the release's last bit, and after ``rst_n`` the earliest transfer starts 12 cycles after the release, as in 1.3.
- Only link 2's channel statistics are compared, and failure counts on the noise channels are accepted as a range.

The BIST fault bench (``bist_faults_tb``) now changes ``test_mode`` only with ``clk`` stopped, and flags a change within a period of a ``clk`` edge or with ``spi_cs_n`` low, as the main benches do. With its clock stop disabled the check fails in three of its four runs. The ECO level's four-state and netlist BIST runs use the patched copy.

Release 1.5: repairs at the pins
--------------------------------

Release 1.5 repairs seven faults that release 1.4 showed at its pins, and each has a test here that fails on release 1.4's RTL and passes on release 1.5's. Every message of these tests starts with the scenario's name and a colon, so ``make repair-bench-1p4`` can run the bench of release 1.5 on release 1.4's RTL and require each listed test to fail there with its own message (repair/failing_on_1p4.txt). The same judgement on release 1.5's passing logs fails, as it should.

.. list-table::
   :header-rows: 1

   * - scenario
     - run
     - what it sends and checks
     - release 1.4
   * - ``sync_packet_end``
     - ``contexts``
     - four LE 1M links (access address ``0x0BE7D079``) each receive two empty PDUs followed by silence, with the symbol grids at every quarter sample against the correlator's entries. ``SYNCS`` read ten symbols into each silence must count the packets sent, and ``CRC_FAILS`` and the link's failure count stay 0
     - a second sync after 17 of 128 packets over 16 seeds, in every run
   * - ``sync_half_symbol``
     - ``contexts``
     - LE 1M and LE 2M packets with the access address ``0x4183075F`` at h 0.45 and 0.50 must all be found and stored. A BR DH3 whose HEC fails ends in 65 bits whose neighbours either equal the sync word's bit there or differ (30 to 40 equal pairs, every grid window 12 bits or more from the sync word, computed by the bench), and ``SYNCS`` and ``HEC_FAILS`` must stay at 1
     - fails every seed of 16: 22 of 32 DH3 synced again, the LE 1M packets lost in 7 runs and LE 2M in 12
   * - ``dpsk_flat_centres``
     - extra bench
     - four 3-DH5 of 1,021 random bytes at +50 ppm without noise, amplitudes 12 to 31 and -8 to +75 kHz, the phase held at its ideal value for a third of a symbol either side of each centre (a modulator option). Every payload bit is compared and the CRC must be good
     - 13 of 16 packets stored with a bad CRC over 4 seeds, 4 to 501 bits wrong
   * - ``reset_mid_read``
     - ``spi_resets``
     - ``rst_n`` falls 5 ns after the SCK rise of bit 26 of a read of ``ID``, and again 10 ns after the SCK fall that put out a 1. ``spi_miso`` must be low 2 ns after the fall (a margin for the pad, not a measured delay) until ``spi_cs_n`` rises, the sampled words hold only the bits before the fall, and ``STATUS`` and ``CTRL`` show no access
     - ``spi_miso`` still 1 after the fall in both cases
   * - ``slot_wrap``
     - ``spi_resets``
     - ``SLOT_NUMBER`` 0xFFFC, ``SCHED_LEN`` 3, each entry turning on one radio with its own link. The fetches in slots 0xFFFC to 0x0001 must take entries 1, 2, 0, 0, 1, 2, seen in the control frames
     - the fetches in slots 0xFFFF, 0 and 1 take entries 1, 2 and 0
   * - ``soft_reset_frames``
     - ``spi_resets``
     - the last bit of a ``CTRL.soft_reset`` write lands inside the second control frame after a fetch point. ``rctl_data`` and ``rctl_le`` may change only at falling edges of ``rctl_clk``, the frame under way must arrive whole, and the frames of the next fetch after the release must be exact
     - ``rctl_le`` falls at a ``clk`` edge that is no falling edge, and the radio sees an 8-bit frame
   * - ``scan_en_in_operation``
     - ``spi_resets``
     - ``scan_en`` high for 17,200 cycles with ``test_mode`` low while four LE 2M links receive and lane 3 is inside a packet at a fetch point. Frames, packets, lane counters, ``SKIPS`` and statistics must match the reference model
     - no lane finds a sync, and radio 3 gets a frame it should not

The reference model takes the slot number in 16 bits, as the specification does, and the bench's frame checker takes ``scan_en`` only together with ``test_mode``. The new scenarios add about 960 us to ``contexts`` and 1.0 ms to ``spi_resets``, and the twelve main runs took 59 s of Verilator time in all under load (sign-off's note asks for 40 s). The netlist runs of sign-off (``gatesim``) run all six main-bench scenarios on the synthesized and final netlists, which is where ``scan_en_in_operation`` meets the scan flip-flops.

Limits of these tests:

- ``sync_packet_end`` and ``sync_half_symbol`` place their symbol grids against the correlator's entries, which the lane plan fixes, not the interface specification. The Classic form of a sync after a packet's end is not tested, because the packet builder cannot place a sync word across the end of a header whose HEC fails.
- ``dpsk_flat_centres`` runs at +50 ppm only, and no trajectory held for less than a third of a symbol is run (the lane plan lists short holds as a weakness). The held path at +40, -40 and -50 ppm runs only in the lane unit bench (lane plan, the held cases), where its three 8DPSK cases fail on release 1.4's RTL.
- The delay from the fall of ``rst_n`` to ``spi_miso`` is not timed, since no check times a path through an asynchronous clear.

The unit benches run on release 1.5's RTL. ``le2m_late_mirror/6``, a listed miss up to release 1.4, passes and has left the list of misses.

Sign-off's mutant draw on release 1.5 (record 22) holds the same mutants as release 1.4's with the same survivors, 4, 6 and 16 over all modules and 92, 95, 99, 104 and 105 in control logic, so the main bench catches 27 of 30 and 15 of 20. Mutant 105 (the fraction's reset value) now lies in the repaired ``symbol_decide``; its reason in `Proofs of the survivors`_ is measured again on release 1.5's RTL. ``make mutant-proofs`` was not rerun, since its patches follow release 1.3's lines.

Extra benches
=============

A release counts the main bench alone, so every scenario that catches a mutant the other runs miss is a scenario inside one of the twelve main runs. A run that holds several goes from one to the next through ``next_scenario``, which stops the host's drain, and each scenario starts from its own bring-up with ``rst_n``, as a run of its own would. ``bist_traffic``, ``lane3_resets``, ``tail_bytes`` and ``bist_commit`` came from ``baltrum_xtb`` and ``swap_phases`` from ``baltrum_lane_xtb``, and their tasks are now in ``tb/baltrum_corner_runs.sv``, whose class extends the main runs. Memory faults come from the SRAM models (`Faulty memories in the main bench`_).

Only ``gfsk_drift`` and ``dpsk_weak`` stay in an extra bench (``baltrum_xtb``, ``[[extra_bench]]`` in ``signoff/baltrum.toml``), which sign-off's coverage and mutant checks run and its bench check and a release do not. Neither catches a mutant that the main runs miss, and together they simulate 3.6 ms, which the main bench cannot afford (`Bench time`_). The sections below describe the scenarios where they were first written, as runs of their own.

BIST beside lane traffic
------------------------

The main bench holds the twelve runs that sign-off allows, so the run ``bist_traffic`` has a bench of its own. ``tb/baltrum_xtb.sv`` holds the top module ``baltrum_xtb``, with the same chip, radios, host and monitors as ``baltrum_tb`` and no reference into the chip, and a run class that extends the main bench's runs. Sign-off takes it as an extra bench (``+test=bist_traffic``), which counts for the coverage and mutant checks but not for the bench check of a release. It follows the specification's sections Memory BIST, BIST beside lane traffic and Test mode.

The run brings the chip up, loads four LE 2M links and schedules them on the four radios in one slot of 42,000 cycles. Links 0 and 1 have the same context and hop map, and the bench sends their packets with the very same samples, so lanes 0 and 1 receive twins in the same cycles. In that slot:

- every radio sends an 8-byte packet first. The host reads those of lanes 0, 1 and 3 and leaves the one of lane 2 in its buffer half;
- lanes 0 and 1 receive a 24-byte twin pair whose payload words 0 to 2 are written before or during BIST and word 3 in the cycle before the one in which BIST ends;
- ``test_mode`` rises (with ``clk`` stopped for four cycles, as the specification asks) and ``bist_start`` pulses for three cycles;
- lane 3 finds the sync of a 12-byte packet during the run, and writes its payload after the end;
- after BIST every radio sends another 8-byte packet.

While BIST runs, the bench reads ``STATUS``, ``BIST_STATUS``, lane 1's ``ACCEPTED`` twice, 2,000 cycles apart (195 to 210 samples between them), and three memory words in test mode, one bit per ``clk`` cycle. It requires the memory words to be refused with ``0xBAD00002`` and ``host_irq`` (the fail flag) to stay low. ``bist_done`` must fall and rise 5,130 or 5,131 cycles after the first edge at which ``bist_start`` is high. After BIST, with ``test_mode`` low again, the bench stops the schedule before the next fetch point and checks ``BIST_STATUS``, ``STATUS``, the BIST done bit of ``IRQ_STATUS``, the selection state of the four links, the statistics of those links and of link 5 (written non-zero before BIST), and the contexts of links 0 and 1, all zero. It then drains every lane and compares every descriptor, header and payload with the reference model, and the lane counters at the end.

The model follows the specification. A payload word reads 0 when the lane heard its last byte more than the decision latency (300 cycles) before BIST ended, and holds the payload when that byte was heard after the end. A word between the two may read either, but never anything else. The twins must have read the same value in every word. Word 3 of the twins lies in that window, so the comparison of the twins is the check that judges the last cycles of the run.

The value that places word 3 in the cycle before the end (``aim_cycles``, 6,664 cycles from the twins' first sample to the edge before ``bist_start`` rises) was found from the buffer writes of the RTL at seed 1. With the simulator the random draws of the bench differ, and word 3 reaches the buffer 11 cycles before the end, so the run passes there but does not test the last cycles of the run. The checks hold for any value of ``+aim_cycles``.

Results (seed 1, RTL of ``design.json``):

.. list-table::
   :header-rows: 1

   * - build
     - result
     - time
   * - Verilator, built as sign-off builds the bench
     - BENCH PASS, 895 checks, 11 packets, 1,019 us simulated
     - 1.5 s
   * - the simulator, four-state, with the kit's models
     - BENCH PASS, 895 checks, 1,024 us simulated
     - 7 s
   * - Verilator, against the mutated design, no mutant selected
     - BENCH PASS
     -

Against the mutated design of the last mutant check, the run fails 21 of the 51 mutants. Twenty of them were already caught by the main bench. The new one is mutant 96 (the functional enable of packet buffer 1 not blocked while its collar is busy). The lane's write of word 3 then reaches the macro one cycle before the end, so lane 1 keeps the word while lane 0 loses it::

    MISMATCH at 1019390.2 ns: word 3 of twin packets: lane 0 read 0x00000000, lane 1 read 0xf037be8b

The run passes with every other survivor (5, 7, 9, 11, 18, 19, 27, 28, 29, 95, 99, 101, 104, 105, 106 and 108). Mutant 96 is caught with ``+aim_cycles`` 6,664 and 6,665 (word 3 one and two cycles before the end cycle) and passes with 6,663 and 6,666, as expected: the functional enable reaches the macro only in the two cycles before the one in which BIST ends (after ``A_BIST_EN`` has fallen), and in the cycle before the run, whose write BIST then overwrites.

Each new check was seen to fail on a bad input. The twin comparison fails on mutant 96. The test-mode reads of ``STATUS`` and ``BIST_STATUS``, ``host_irq`` in test mode and ``BIST_STATUS`` after the run fail on mutant 0 (packet buffer 1's collar state decoded wrongly), and the ``ACCEPTED`` range fails on mutants 6 and 22. A copy of the bench that never raises ``bist_start`` fails the refusals, the run length, the BIST done bit, the cleared selection states, statistics and contexts, and the cleared payload words. A copy that takes BIST's end 4,000 cycles late fails the payload words written after BIST. ``+aim_cycles=2500`` fails the bench's plan checks (host still busy before the start, lane 3's sync not during BIST), and ``+aim_cycles=30000`` fails the check that the schedule stops before the next fetch point.

Not covered by the run:

- a statistics event, a rebuild, a context swap or a fetch point during BIST. The specification leaves their outcome undefined, and the run has none (every packet has a good CRC, and no boundary falls in the run);
- a BIST started over SPI in test mode, and register writes in test mode;
- packets other than LE 2M, since the model's word timing is written for LE packets;
- memory reads in test mode that are carried out, which return an earlier response (seen in the copy without a start, where the reads were not refused).

The ``bist`` run of the main bench also changes ``test_mode`` with ``clk`` stopped.

Commands (from the repository root; ``W`` is a build folder):

.. code-block:: sh

    # extra bench, built as sign-off builds a bench (kit SRAM models from the bench folder of the last sign-off)
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $W/obj --cc --main --exe \
        --prefix Vbench --top-module baltrum_xtb -o bench --x-initial unique --x-assign unique \
        <models.sv> <design.json files> <bench files but tb/baltrum_tb.sv> tb/baltrum_xtb.sv
    make -C $W/obj -f Vbench.mk -j 4
    $W/obj/bench +verilator+seed+1 +test=bist_traffic +period_ns=8.333

    # against the mutated design: rtl28.sv, nets.v and mutated.v in place of rtl/baltrum_chip.sv
    $W/obj/bench +verilator+seed+1 +test=bist_traffic +period_ns=8.333 +signoff_mutant=96

Lane bench
----------

A second top, ``baltrum_lane_xtb`` in ``tb/baltrum_lane_xtb.sv``, drives the same pins with the same environment, models and monitors as ``baltrum_tb`` and never looks inside the design. It holds runs that do not fit into the twelve of the main bench. Sign-off runs it in its coverage and mutant checks, but not in its bench check. Unlike the main bench, its run was designed with the RTL in view, because its slot length follows the correlator's entry of three samples.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - answers
   * - ``swap_phases``
     - LE 2M links change on every radio at every boundary, and in each slot the outgoing link's peer sends an empty PDU whose access address ends 25 cycles before the next boundary. The slots are 4,021 cycles long, one more than a multiple of 30, so the boundary moves by one cycle against the core frame from slot to slot and, over 30 boundaries, through every phase of a sample and of a correlator entry (three samples). The signal is clean (no carrier or rate offset, amplitude 20, index 0.5), so the sync report keeps its place against the last sample and only the boundary moves. Each lane's report then falls once on every cycle of a 30-cycle window that holds its context swap. As in ``boundary_syncs``, each lane's ``SYNCS`` must equal its ``ABORTS``, the other packet counters and ``DROPPED`` stay 0, and the frames, ``SKIPS``, statistics and selection states are compared. It simulates 1.56 ms.
     - slot swap at every phase

The run passes on the RTL at seeds 1 to 8 (Verilator as sign-off builds it, 2.2 to 3.0 s each) and in the simulator in four states at seed 1 (10.4 s). It was checked against sign-off's mutated design of the present RTL with the bench files both before and after the changes to the environment, reference model and scoreboard for ``bist_traffic``, with the same results.

BIST against faulty memories
----------------------------

The main bench runs BIST only on good memories, so it cannot tell a collar that checks every read from one that checks only a few. A second bench, with top ``bist_faults_tb``, puts faults into the SRAM models while BIST runs and checks what the chip then shows at its pins and in its registers. Apart from the faults it reaches the chip only through its pins. It reuses the register map and the SPI host of the main bench, and has no radios.

The faults act inside the kit's behavioural SRAM model (``SRAM_1P_behavioral_bm_bist``). ``tb/sram_fault_inject.sv`` binds a small injector into every instance of that model. The injector works out which of the seven memories it sits in from its own instance path (``u_pbuf0`` to ``u_pbuf3``, ``u_stats``, ``u_hopmap`` or ``u_context``, followed by the macro), so the same files run unchanged on the RTL, on sign-off's flattened mutant netlist and on the final netlist, whose instance names all differ. It reads its memory's fault from a package that the run writes, watches the writes at the model's port, and changes the model's array at the falling clock edge, after the model's own write and before the next read can see the cell. The model itself is used as the kit installs it. At 1 ns each run checks that every memory has exactly one injector and that no injector was left without a memory.

The collar runs March C- in six elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0 up (elements 0 to 5). The faults and the elements that see them are:

.. list-table::
   :header-rows: 1

   * - fault
     - what the cell or word does
     - read as wrong in elements
   * - stuck at 0, stuck at 1
     - one bit always reads 0 (or 1)
     - 2 and 4 (stuck at 0); 1, 3 and 5 (stuck at 1)
   * - cannot rise
     - a write of 1 leaves a 0 bit at 0
     - 2 and 4
   * - cannot fall
     - a write of 0 leaves a 1 bit at 1
     - 3 and 5, and 1 if the cell powered up at 1
   * - coupling
     - a write that takes an aggressor bit from 0 to 1 sets the same bit of a victim word above it
     - 1 only
   * - write alias
     - a write of word A also writes word B (A above B)
     - 3 and 4
   * - shared word
     - words A and B select the same cells
     - 1 to 4

Each BIST is checked as follows:

- ``bist_done`` is low soon after the start (23 cycles after a pin start, after the status reads of an SPI start), having fallen once if it was high. It rises exactly once and stays high afterwards.
- The run takes 5,120 to 5,300 cycles from the ``bist_start`` edge, or from the last SCK edge of the SPI start, to ``bist_done``. Each count is printed. With ``+pin_cycles=N`` a pin start must take exactly N cycles, which holds a netlist to the RTL's 5,131.
- After a pin start ``host_irq`` is low 23 cycles into the run, before any read could have flagged a fault, and equals the fail flag at the end.
- Just after an SPI start, ``BIST_STATUS`` shows running and not done, and no memory without a fault is flagged, so the flags of the last run are gone. ``STATUS`` shows running. With ``IRQ_ENABLE[11]`` set, ``host_irq`` stays low during the run, is high after it with ``IRQ_STATUS`` equal to ``0x800``, and falls when that bit is cleared.
- At the end ``BIST_STATUS`` equals the refused starts, one fail bit for each memory that has a fault, the fail bit and done. ``STATUS[11:9]`` agree.
- Every fault changed a cell at least once, so that a fault that the run never reached cannot pass unnoticed.
- Where a run reads the memories back, three words of each read zero, except a faulty word, which holds what its fault leaves (the stuck or held bit).

A pin start releases the soft reset first, because test mode takes the datapath reset from ``rst_n``, and the datapath would otherwise leave reset at the ``test_mode`` edge, at no set time against the clock. Pins change half a cycle after the clock edge, well clear of the edge that the clock tree of a netlist delivers to the registers.

.. list-table::
   :header-rows: 1

   * - run
     - BIST runs
     - covers
     - catches
   * - ``good``
     - pin, SPI
     - ``BIST_STATUS`` and ``STATUS`` after ``rst_n``, good memories from each start, and every memory cleared afterwards
     -
   * - ``pin_faults``
     - four from the pin
     - packet buffer 0 bit stuck at 0, statistics bit stuck at 1 (read back afterwards), the hop-map coupling fault that only element 1 reads, context words 9 and 41 shared
     - mutants 28 and 29
   * - ``spi_faults``
     - five over SPI
     - packet buffer 1 cell that cannot rise, packet buffer 2 write alias (word 272 also writes word 16), packet buffer 3 cell that cannot fall (read back afterwards), hop-map bit stuck at 0, context write alias (word 50 also writes word 20)
     - mutants 28 and 29
   * - ``again``
     - two over SPI, three from the pin
     - a pin edge outside test mode refused and counted, then packet buffer 1 stuck at 1 and the same buffer repaired, every memory with its own fault at once, the context coupling fault that only element 1 reads, and good memories
     - mutants 28 and 29

Every memory is the only faulty one in at least one BIST, and every fault kind is met from at least one kind of start. In Verilator, built as sign-off builds a bench, the four runs took 1.0 s together on the RTL (0.16 to 0.33 s each) and 4.5 s on sign-off's mutant netlist with no mutant selected (0.78 to 1.45 s each).

The bench is another bench of the same top for sign-off's coverage and mutant checks (``[[extra_bench]]`` in the sign-off configuration), so it does not count towards the twelve runs of the main bench, and sign-off's bench and gate-level checks do not run it. Sign-off's design and coverage checks pass with it, and in the coverage build its four runs pass in 1.8 s together. ``make bist-fourstate-sim`` runs it on the RTL in the simulator with the kit's models in their functional form.

Against sign-off's mutant netlist of record 14 (run B), seed 1, the runs were repeated for the 17 survivors of the mutant check. Mutants 28 and 29 fail ``pin_faults``, ``spi_faults`` and ``again``, on the fail flags, ``STATUS`` and ``host_irq`` of the runs with a fault in the context or hop-map memory. The other 15 (5, 7, 9, 11, 18, 19, 27, 95, 96, 99, 101, 104, 105, 106 and 108) pass every run. With no mutant selected every run passes.

Faulty memories in the main bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's release check counts only the main bench, which may not reach inside the design, so the faults move into the SRAM models themselves. ``tb/sram_models.sv`` holds our own models of the three macros, with the kit's module names and ports, and sign-off names them as the model of each macro. They find their memory from their own instance path as the injector does, and take their faults from plusargs:

.. code-block:: text

   +sram_faultN=MEMORY:KIND:WORD:BIT:OTHER:FROM_US:TO_US

``N`` runs from 0 to 15. ``MEMORY`` is ``pbuf0`` to ``pbuf3``, ``stats``, ``hopmap`` or ``context``, and ``KIND`` is ``stuck0``, ``stuck1``, ``norise``, ``nofall``, ``coupling``, ``alias`` or ``shared``, with the meanings of the table above (``OTHER`` is the victim or second word). A fault acts only from ``FROM_US`` up to ``TO_US`` of simulated time, in microseconds. We chose a window in simulated time because the plusargs hold for the whole ``bist`` run, which also needs good memories before and after, and because the bench's timing in simulated time is the same on the RTL and on both netlists, whatever their start values. Counting BIST runs inside the model would depend on ``A_BIST_EN`` from a random start instead. A window shorter than a run allows one fault after another in one run. Each fault is printed at time 0, and a fault that changed neither a cell nor a read in its window is an ``$error``.

The bench reads the same plusargs, so the plan is written once, in the ``+test=bist`` entry of the design's bench. ``run_bist_faults`` starts one BIST inside each window, from the pin and over SPI in turn, with the checks of ``pin_faults`` and ``spi_faults``. It requires ``BIST_STATUS`` to show exactly the memories of that window, with the fail bit and done, and ``STATUS[11:9]`` to agree. A pin start must leave ``host_irq`` high in test mode. An SPI start must show running without a stale flag, and give ``host_irq`` with ``IRQ_STATUS`` equal to ``0x800``. A BIST that starts after its window has opened, or ends after it has closed, is an error. After the last window a pin-started BIST must pass. Without these plusargs the task prints a line and does nothing, which is how the bench runs on the kit's models.

.. list-table::
   :header-rows: 1

   * - window (us)
     - start
     - fault
     - read as wrong in elements
   * - 925 to 973
     - pin
     - packet buffer 0, words 64 and 320 shared
     - 1 to 4
   * - 978 to 1,039
     - SPI
     - hop map word 63 bit 63 stuck at 0
     - 2 and 4
   * - 1,044 to 1,092
     - pin
     - context word 30 bit 50 rising sets word 62 bit 50
     - 1 only
   * - 1,097 to 1,158
     - SPI
     - packet buffer 1 word 511 bit 31 cannot rise
     - 2 and 4
   * - 1,163 to 1,211
     - pin
     - statistics word 300 bit 45 stuck at 1
     - 1, 3 and 5
   * - 1,216 to 1,277
     - SPI
     - packet buffer 2, a write of word 272 also writes word 16
     - 3 and 4
   * - 1,282 to 1,330
     - pin
     - packet buffer 3 word 0 bit 0 cannot fall
     - 3 and 5

The windows follow the run before them, which ends at 921 us, with about 3 us to spare at each end. The part before them must therefore keep its length, or the windows move with it. The scenario adds 458 us to the ``bist`` run (1,379.5 us in all) and about 1.2 s of Verilator time. The hop-map and context faults are seen only by reads before element 5, which catches mutants 28 and 29 of the release check (op_read of the context and hop-map collars reduced to element 5). Each was applied by hand to a copy of the collar that mutated only that instance, and the ``bist`` run failed on the flags, ``STATUS`` and, for the pin start, ``host_irq``.

With no fault plusarg the models must behave as the kit's at every pin that the design uses. ``tests/unit/sram_model`` drives each of our three models and the kit's behavioural model with the same random pins for 100,000 cycles, with the BIST port taking over now and then, and compares ``A_DOUT`` after every edge. Its two negative cases must differ: a stuck bit given by plusarg, and a copy of our model whose write ORs the data into the old word. In four states an unknown control or address makes our read unknown and the cells that a write may reach unknown, where the kit's model ignores the access. That behaviour was not yet run in the four-state simulator. Sign-off's bench check passes on the main bench with our models and with the kit's (without the fault plusargs). The ``bist`` run with the faults also passes on the synthesized netlist of release 1.2, whose RTL is unchanged since, flattened as sign-off's netlist simulation flattens it, from a random start (seed 1) and from all ones, in 22 to 25 s of Verilator time each. The final netlist was not run. The extra bench ``bist_faults_tb`` binds its injector into the kit's model, so it finds no injector when sign-off builds it with our models.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``+hide_fault=M`` puts a stuck bit into memory M without telling the checks. With it, ``good`` fails on the fail flags, ``host_irq`` and ``STATUS``. The other checks were seen to fail on mutants of sign-off's mutant netlist and on changed copies of the RTL outside the repository, four-state, run ``good`` or ``again``:

.. list-table::
   :header-rows: 1

   * - bad input
     - checks that failed
   * - mutant 4 (the BIST start register never written)
     - ``bist_done`` not high in time, done never rose, ``BIST_STATUS`` and ``STATUS`` just after the start, ``IRQ_STATUS``, the read-back of a faulty word
   * - mutant 0 (packet buffer 1 collar state)
     - the run length (10,248 cycles), ``host_irq`` before any read, fail flags of memories without a fault, a fault that never changed a cell
   * - mutants 25 and 107 (hop-map BIST enable, buffer 2 write data)
     - ``BIST_STATUS`` and ``STATUS`` on good memories, ``host_irq`` after the end
   * - mutants 21 and 109 (BIST start, soft reset decode)
     - ``BIST_STATUS`` after ``rst_n`` and after a refused start, the read-back of cleared memories
   * - ``done`` of the BIST controller not cleared at a start
     - ``bist_done`` after the start, the fall of ``bist_done``, the run length
   * - collar ``fail`` not cleared at a start
     - the flags just after an SPI start, ``host_irq`` before any read of a pin run
   * - ``BIST_STATUS[2]`` read as 0
     - ``BIST_STATUS`` after a failing run
   * - ``IRQ_STATUS[11]`` not cleared by its write
     - ``host_irq`` after the clear, and during the next run
   * - the bind left out, or the instance names not found
     - the injector count of every memory
   * - ``+pin_cycles=5130``
     - the exact run length

Not checked
~~~~~~~~~~~

- In release 1.3 the pin starts changed ``test_mode`` with ``clk`` running, which the specification rules out (interface specification, Test mode). Release 1.4's patched bench stops ``clk`` around every change (`Release 1.4: sync thresholds`_).
- The faults act on the model's array between a write and the next read. Faults in the read path, the sense amplifiers or the macro's own BIST multiplexer are not modelled, nor is a fault that needs two accesses in one cycle.
- Mutant 96 (the packet buffer 1 collar lets a functional access through while busy) needs a lane write in one of the three cycles of a pin-started BIST in which ``A_BIST_EN`` is low. The bench has no radio traffic, so it was not attempted. Mutant 99 survives for the reason given under `Surviving mutants`_.

BIST on the final netlist
=========================

``make bist-netlist-sim`` runs the four runs on the final netlist with the kit's cell and SRAM models: at zero delay, and with the layout's delays at the slow and fast corners. ``scripts/write_sdf.tcl`` writes each corner's SDF in sta from the final netlist, that corner's Liberty (cells, pads and SRAMs) and sign-off's extracted parasitics. It changes the SRAM entries in three ways to fit the kit's model. The Liberty times reads from ``A_CLK`` only, while BIST reads leave through ``A_BIST_CLK``, so each read arc is copied to that pin (320 arcs). The model conditions its checks on the clock edge only, and checks the mask pins on writes, so the SDF's conditions are written the same way (5,688 checks). Without these, BIST reads would take the model's 1 ns and those checks would keep its 1 ns placeholder limits. The run fails if the simulator reports an SDF entry that it could not apply, and if any timing violation after the first 50 ns (``rst_n`` is low and power-up X settles until then) lies outside the first stage of a synchronizer. The fast corner's SRAM Liberty is characterised at -55 C, the coldest the kit has. Sign-off's extraction leaves 42 nets without wires, the bond nets between the ports and the pads and the outputs of two buffers (``rebuffer13591``, ``rebuffer3876``), and these keep their pin loads only.

Results of ``make bist-fourstate-sim bist-netlist-sim`` on the final netlist and parasitics of the whole sign-off of record 14 (run B, commit ``90de2d1``), four runs each:

.. list-table::
   :header-rows: 1

   * - model
     - runs passed
     - pin start to ``bist_done``
     - ``bist_done`` after the clock pad edge
     - timing violations after 50 ns
   * - RTL, four-state
     - 4 of 4
     - 5,131 cycles in every pin run
     - 0 ns
     - (none timed)
   * - final netlist, zero delay
     - 4 of 4
     - 5,131
     - 0 ns
     - (none timed)
   * - final netlist, slow corner SDF
     - 4 of 4
     - 5,131
     - 6.36 ns
     - 8, all at ``u_cs_sync`` or ``u_req_sync`` stage 1
   * - final netlist, fast corner SDF
     - 4 of 4
     - 5,131
     - 2.54 ns
     - 1, at ``u_req_sync`` stage 1

Each macro was flagged alone when it alone had a fault, and all seven together when each had one, on every model. The SPI starts took 5,131 or 5,132 cycles from the last SCK edge, depending on where that edge fell against ``clk``. The targets took 5.5 minutes with both SDF files already written, and each SDF takes about 45 s to write. To see that the delays act, ``good`` was also run at the slow corner with a 6 ns clock, below the 6.4 ns read delay of the SRAMs. BIST then flagged every memory except the hop map (``BIST_STATUS`` ``0x2FE``) and the simulator reported 2,169 setup violations, so the run failed. The first version of the pin runs changed ``test_mode`` with the soft reset set, and the slow run then showed recovery violations on datapath registers (lane 1 ``loop_init_q``, the context manager's ``restore_link``) at each ``test_mode`` edge, which is why a pin start now releases the soft reset first.

Clock gating
============

Release 1.1 adds 116 clock gates (commit ``3da3079``, plan, Clock gating for release 1.1). The testbench is locked for that release, so the bench that passed 1.0 checks 1.1 unchanged, and what it gains comes from assertions in the RTL.

Every new gate has one immediate assertion, on the unit's ungated clock and outside reset, that names each load select of the gate's registers as the register code writes it and requires the enable whenever one of them is true. A missing term then stops the run with the unit's message, for example ``freq_loop: the integrator loads with its gate closed``. The assertions run in every run of the main bench and of the three extra benches, in Verilator as sign-off runs them and in the simulator in four states. The frequency-loop assertion (each correction reaches the NCO within 11 cycles of its strobe) and the swap assertion (22 cycles) are those of 1.0 and pass unchanged in every run. Run in Verilator from zeros at seed 1, the RTL of 1.0 and of 1.1 print the same bench output line for line in all twelve main runs and the six runs of the extra benches, apart from the simulator's own timing lines, so no load that reaches a pin moved by a cycle. That compares outputs only, and the gate assertions stand for the registers inside.

Each gate's assertion was seen to fail once, with one term taken out of its enable in a scratch copy:

.. list-table::
   :header-rows: 1

   * - gate
     - term taken out
     - run that failed
   * - lane 0 integrator
     - ``restore_apply``
     - every run of the main bench, on the integrator message
   * - the 13 sample-pipeline, loop and restore gates
     - one term each
     - lane_demod unit bench, ``restores_br`` (``8dpsk_flat_up`` for the fraction term)
   * - symbol decision by sample and by symbol
     - ``sync_found``, ``dpsk_update``
     - lane_demod unit bench, ``br_up`` and ``8dpsk_up``
   * - correlator entry, levels, correlation
     - ``entry``, ``centred_valid``, ``total_valid``
     - lane_demod unit bench, ``br_up``; with ``sync_found`` taken out of the correlation gate, every run of the main bench
   * - link, descriptor, sample, counters, queue, port
     - ``go_idle``, ``end_evt``, ``accepted_evt``, ``start_evt``, ``stat_ack``, ``buf_sel``
     - lane unit bench (``go_idle``, ``le_half0``, ``restore``, ``crc_half1``); ``end_evt`` also 11 runs of the main bench
   * - bit-unit sequencer, FEC data
     - ``wr_ack``, the last-bit load
     - bit_unit unit bench (``le_good``, ``dm1_corrected``); 11 runs and ``packet_types`` of the main bench
   * - scheduler, context manager, channel quality
     - ``fetch_point``, ``slot_strobe``, ``stat_valid != 0``
     - shared unit bench ``quiet`` and ``move``; all 12, all 12 and 6 runs of the main bench
   * - host registers
     - ``busy``; ``commit_refused_evt``
     - every run of the main bench; the second only in the host-register unit bench, since channel quality raises that event while the host access is still busy
   * - BIST controller, collars
     - the synchronized pin edge, the collar start
     - BIST fault bench in four states (pin runs); 11 runs of the main bench

Design review P1 asks for a power-up with no host access for a whole slot. The main bench has none, so the shared unit bench has a case of its own, ``quiet``: after reset it enables the scheduler and then makes no access to any unit. All three shared gates stay closed while idle, a CRC failure that arrives meanwhile is acknowledged within 20 cycles and later reads back as a count of 1, the first slot strobe comes 75,000 cycles after the enable, the swap starts in the next cycle and ``go_idle`` reaches all four lanes within 22 cycles. With ``slot_strobe`` or ``stat_valid`` taken out of an enable and the assertions ignored, the case fails with seven errors of its own.

Every gated register keeps its asynchronous reset, so it reaches its reset value with its gate closed. At a soft reset in mid-traffic the reset edge clears it at once, which the ``spi_resets`` run reads back register by register. At power-up the simulator in four states sees the reset's edge from X, and our reset check (``make check-reset-x``) finds every output known after reset. A two-state simulator sees no edge when the reset is low from time zero, so a register behind a closed gate keeps its start value there. Sign-off starts from zeros, which equals the reset value of every gated register except the scheduler's lengths and channel quality's thresholds. Those three units' gates are therefore also open while their reset is asserted, and ``spi_resets`` reads the reset values back (it failed with four mismatches, ``SLOT_LEN`` among them, before the term was added). The frequency loop's ``first`` (reset 1) sits behind the lane gate, which is closed during reset, as it was in 1.0.

Since the benches begin with power-up edges (`Runs`_), simulation no longer needs that term. A copy of the RTL without it in the scheduler, channel quality and the context manager passed every run of the four benches in Verilator from zeros, all ones and random start values (seeds 1 to 6), with the same bench output from zeros as the RTL. A falling ``rst_n`` with ``test_mode`` low is not enough: the core reset then falls only where its synchronizer started at 1, and without the term ``spi_resets`` failed from zeros with the same four mismatches. The RTL of release 1.2 keeps the term: it costs nothing in operation, since the gates stay open only while reset is asserted, and taking it out would change three enables and the mutant draw at the release for no gain in silicon.

The eight gates of 1.0 now have assertions of the same kind, one in ``lane`` for the lane gate and one in ``access_correlator`` for the history gate, so each holds in all four lanes.

.. list-table::
   :header-rows: 1

   * - gate
     - loads named by the assertion
     - term taken out in a scratch copy
     - run that failed
   * - lane gate (``u_clock_gate``)
     - ``lane_enable`` (the capture registers and the sample strobe), ``demod_restore_q`` (the chain's restore), ``abort_packet`` and ``wr_ack`` (the bit-unit sequencer), and a pulse of ``sample_strobe``, ``sync_found``, ``sym_valid``, ``pkt_start`` or ``pkt_end`` in the cycle after a delivered edge, which the next edge has to end
     - ``lane_enable``
     - ``workload`` and ``contexts`` of the main bench, lane 0 at 64,359 ns
   * - history gate (``u_history_gate``)
     - ``level_valid``, which marks the cycle after a soft value is written under ``centred_valid``, the cycle in which that value must enter the history
     - ``shift_enable`` loaded only with ``centred_present``, so erased steps would not enter
     - ``workload`` (281,293 ns) and ``contexts`` (219,038 ns) of the main bench, lane 0

The messages are ``lane: the demodulator or the bit unit loads with the lane gate closed`` and ``access_correlator: a soft value enters the history with its gate closed``. The lane assertion is not the enable restated: of its terms only ``lane_enable`` and ``demod_restore_q`` are terms of the enable, and the rest hold only because a cut packet, a write acknowledge or a pulse of the chain cannot come while the lane is off and drained. The history assertion holds by construction today, because ``level_valid`` and ``shift_enable`` are loaded alike. It guards that pairing, and it cannot see a change made at the gate's own enable pin alone. With both assertions the twelve runs of the main bench pass at seed 1 (Verilator as sign-off builds the bench). The drain counter is not named, because the chain's pipeline stages are not visible at the lane's ports. With the drain term taken out instead, ``workload`` fails on the frequency loop's assertion of 1.0 (sample strobe before the previous sample reached the NCO, lane 0 at 1,941,326 ns) and not on the lane assertion, which is a weakness of the latter.

Equivalence with the gates taken as enables is checked by the flow's own check in CI (``make equivalence``, on the placed netlist) and by sign-off's rtl and equiv checks in the whole run (record 18).

Surviving mutants
=================

The first mutant check of the frozen RTL (function check, output folder build/signoff/fn3) left 20 survivors, 9 of the 30 drawn over all modules and 11 of the 20 in control logic. The first additions caught three of them: mutant 103 fails the ``bist`` run, mutant 98 the ``packet_types`` run and mutant 97 the ``patterns`` run (the lane 3 GFSK decision means never updated, whose zeros packet at -75 kHz on radio 3 ends with a bad CRC). That gave 21 of 30 and 12 of 20, the count of record 14.

Three further attempts followed, each with new tests and none with a change to the design or to the draw.

.. list-table::
   :header-rows: 1

   * - attempt
     - tests added
     - caught
   * - 1. BIST finds a faulty memory
     - extra bench ``bist_faults_tb`` (`BIST against faulty memories`_): stuck-at, transition, coupling, alias and shared-word faults in each of the seven memories, from the pin and over SPI
     - 28 and 29 (context and hop-map collars skip reads in March elements 1 to 4)
   * - 2. BIST beside traffic
     - the behaviour settled in the interface specification (BIST beside lane traffic) and in the reference model, and the extra bench run ``bist_traffic``
     - 96 (packet buffer 1's functional enable not blocked while its collar is busy)
   * - 3. radio bit 0, and the two lane survivors whose cause was open
     - the smallest signal of the specification on every radio (probe runs), the lane bench run ``swap_phases``, and a search for two queued statistics events
     - 108 (lane 3 correlator keeps a candidate through a restart)

Sign-off's mutant check with the three extra benches counted 23 of 30 over all modules and 14 of 20 in control logic, first on the RTL of record 14 and then in the whole sign-off of release 1.0 (record 15), with the same draw: the control bar is met and the bar over all modules is not. On the main bench alone, which is what a release counts, the figures stay 21 of 30 and 12 of 20. Six of the seven survivors over all modules cannot change a pin by the reasons below, and the seventh (19) cannot be seen at the signal levels that the specification allows, so no bench reaches 26 on this draw. The table also gives the six survivors in control logic. The reasons come from reading the RTL at the mutated line and from probe runs, and none was proved equivalent by a tool.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - why no test from the pins catches it
   * - 5
     - lane 3 NCO, ``table_valid`` without reset
     - it follows ``lookup`` in every cycle, and the two-stage release of ``rst_n`` and the soft reset give it many reset cycles to clear
   * - 7
     - lane 1 FEC decoder, syndrome bit 0 set at clear
     - the four parity bits shift the cleared value out before the syndrome is used at the last bit of a block
   * - 9
     - scheduler, ``rem_bit[2]`` inverted
     - the reset value is changed, but every division loads the counter before it is read
   * - 11
     - lane 3, ``restore_state[2]`` inverted
     - the reset value is changed, but every restore loads the register before it is applied
   * - 18
     - radio controller, ``shift[14]`` inverted
     - the reset value is changed, but every frame loads the shift register before its bits go out
   * - 19
     - ``rf3_d[0]`` stuck at 0
     - half a code of offset on radio 3 stays below the noise that the specification allows at its smallest signal (see below)
   * - 27
     - statistics memory, ``A_MEN`` stuck at 1
     - with write and read enables low the macro does nothing, so only power changes
   * - 95
     - lane 2 statistics event queue, tail entry
     - no input makes two events of one lane wait at once (see below)
   * - 99
     - packet buffer 1 collar, ``done`` cleared in idle cycles
     - in the mutant netlist the collar's ``done`` falls in the first idle cycle after it rises. The BIST controller ends a run in exactly that cycle, because packet buffers 0 to 3 and the statistics memory have 512 words, start together and finish together, so neither ``bist_done`` nor a status bit changes. The ``bist`` run and the BIST fault bench, which start BIST again after passing and failing runs, pass with the mutant
   * - 101
     - lane 3 bit unit, ``le_q`` without reset
     - it is loaded at every sync before it is used, and the header fields that it selects are both zero after reset
   * - 104
     - lane 0 access correlator, ``step_negative`` during a restart
     - it is written again with the next step before a centred step uses it
   * - 105
     - lane 0 DPSK centre fraction starts at 8/16 sample
     - the fraction converges over the nine qualifying sync symbols, and the weakest-signal 3-DH1 on radio 0 still passes
   * - 106
     - lane 1 bit unit, ``word_q`` cleared in idle cycles instead of at the sync
     - a sync needs a refilled correlator history, so every packet is preceded by idle cycles that clear the word

**Mutant 108** (lane 3 access correlator, ``restarting || !search_en`` stuck at 0 as the condition of ``candidate <= 1'b0``) is caught by ``swap_phases``. The mutation sits in the next-state logic of ``sync_found`` only, and the candidate register itself is still cleared by a restart. The mutant therefore differs from the RTL in one case, a correlation that ends (``total_valid``) with a pending candidate in the first cycle of a restart or of a falling ``search_en``. Here the RTL drops the candidate, while the mutant reports the sync one cycle later. A lane's chain restarts when the restore reaches it, one cycle after the lane's own restore, so in cycles 10, 12, 14 and 16 after the slot strobe for lanes 0 to 3. For lane 3 the report must thus fall exactly on cycle 16. The mutant's sync comes in cycle 17, where the lane no longer drops it, and a packet starts under the incoming link. With ``search_en`` falling (a go-idle, or the restore of a link whose mode is off) the bit unit is not searching and ignores the sync. The chain's tracking flag is still set then, and that path was not tested.

``boundary_syncs`` could not reach cycle 16. Its slots are 8,000 cycles long, a multiple of ten, so the correlator results of a lane come at one fixed phase of the core frame against the strobe for the whole run. At seed 1 lane 3 had them 4 cycles after the strobe's phase, never 6. In ``swap_phases`` at seed 1 the mutant makes lane 3 start a packet for link 3, which it has just restored at the boundary of slot 3. The lane is then held at the next fetch, and the first mismatch is::

    MISMATCH at 308718.7 ns: slot 4: no frame for radio 3, so the chip held lane 3

The run fails on the mutant at seeds 1 to 16, every one tried. With random offsets and amplitudes it failed at only 3 to 6 of 8 seeds, depending on where the address ended, which is why the signal is clean. Against all 51 mutants at seed 1 the lane bench fails on mutants 0, 1, 2, 4, 16, 20, 21, 23, 25, 26, 107, 108 and 109, and only 108 among them had survived the main bench.

**Mutant 95** (lane 2 statistics event queue, ``event_take`` stuck at 0 in the logic of ``event_tail_q``) leaves the tail entry at its reset value, so a second event that waits behind a first is lost. No input can make two events of one lane wait at once, by the reading below, and no bench can catch it.

* A lane makes an event at a packet end with a failed CRC or HEC, and one at the slot strobe when it had a link, was not held in the ending slot and started no packet since the strobe or its restore. A packet end and a slot event in the same cycle form one entry.
* Two events of one lane are at least 2,400 cycles apart. Slot events are a slot apart, 4,000 cycles or more. Packet ends are at least one packet apart, and the shortest packet after its sync is an empty LE 2M PDU (40 bits, 2,400 cycles). A packet that ends in a slot started in that slot, so the slot makes no slot event, or it crossed a boundary. A free lane's packet is cut at the swap and never ends, and a held slot makes no slot event. A sync found between the strobe and the lane's restore is cut by the restore.
* Channel quality takes a waiting event within about 1,300 cycles: the fetch job (at most about 1,150 cycles, interface specification, Hop-map rebuild, lock and commit), a rebuild already under way (about 35 cycles), the events of lower-numbered lanes (about 11 cycles each) and one cycle for each host access to its memories.

We tried the case in a probe run of the lane bench (not kept) in which lane 2 is held by an LE 1M packet with a bad CRC that ends from 40 cycles before to 40 cycles after the boundary, while the other three lanes make slot events there. The end at the boundary makes one event and no slot event, because the lane found a sync in that slot. With a probe on the queues, the twelve runs of the main bench at seed 1 and that run never had more than one event waiting in any lane, and the longest wait was 36 cycles. This rests on reading the RTL and on these probes. No formal proof was run.

Reading the queue also showed a weakness of the RTL that no test reaches. Channel quality returns to idle in the cycle of its acknowledge, while the lane's count still shows the event, so it starts a second read-modify-write of the lane's head, which by then is the tail entry. The tail holds its reset value (link 0, channel 0, no flag), and that write puts the byte back unchanged. The probe counted exactly two statistics reads per event in every run. If two events ever waited, the second would be counted twice and then again after every later event of that lane. A test that queued two events would therefore fail on the RTL as well as on the mutant.

**Mutant 19** (``rf3_d[0]`` stuck at 0) stays a survivor. The interface specification gives the smallest signal (Air formats, Signals received): an amplitude of 12 codes with noise 20 dB or more below it, which is 0.85 codes rms in each of I and Q. Bit 0 stuck at 0 shifts the words of radio 3 by half a code on average, less than the noise allowed, and no register reports a signal level or an offset. Nothing asks for a smaller signal, so the specification's level stands. With the mutant, ``modulations`` and ``patterns`` give the same verdicts as without it at seeds 1 to 8 (with the LE weight of 64, ``modulations`` failed at seed 4 on both, see `LE 2M at h = 0.45`_). A probe run of 16 EDR packets at amplitude 12 (3-DH1 and 2-DH1 at +-75 kHz and +-50 ppm, half without noise and half at 20 dB) on every radio passed at seeds 1 to 8 with and without the mutant. The reason is measured, not proved.

Release 1.1
-----------

Sign-off's mutant check drew a new set on the RTL of release 1.1, because the draw follows the text of each expression and the clock gates moved many registers into new ``always_ff`` blocks. It caught 21 of 30 over all modules and 14 of 20 in control logic, in its own run (``--only mutants``) and in the whole sign-off of record 18, with the same draw. On the main bench alone the figures are 19 of 30 and 12 of 20. One mutant of the gating logic, 11 (a gate's ``scan_en`` stuck at 0), was proved equivalent by the tool. No mutant of the gating logic survives.

The testbench is locked for this release, so no test was added, and the survivors are only explained. Ten of the fifteen are the same changes as survivors of 1.0, at new line numbers: 5, 7, 27, 95, 104, 105 and 106 under their old numbers, 16 (1.0's 18) and 18 (1.0's 19). Mutant 99 is the same change too, but its reason in 1.1 differs (below). Release 1.0's survivors 9, 11 and 101 are not in the new draw. The five new survivors are 10, 19, 20, 21 and 92, and none lies in the gating logic. To see whether the fall from 23 to 21 comes from the gates or from the draw, each of the five was applied by hand to one lane in the RTL of release 1.0 (``1fab253``) and of 1.1, and the main bench and the three extra benches were run on both in Verilator as sign-off runs them, from zeros at seed 1. Every one passed the twelve main runs and the extra benches on both releases, so each would survive in 1.0 as well. Without a mutation the two releases print the same bench output line for line in all 18 runs, apart from the simulator's own timing lines.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - why no test from the pins catches it
   * - 10
     - lane 3 timing loop, ``sample_index`` without reset
     - the simulation starts from zeros, the reset value, so the mutant differs only after a reset while lane 3 counts. Only ``bist`` and ``spi_resets`` reset in mid-run, and lane 3 finds no sync after either. The count is compared only with the correlator's index taken from the same count, so a later packet would probably not show it either (not run)
   * - 19
     - lane 3 capture, ``sample_i[0]`` stuck at 1
     - every even I word of radio 3 rises by one code, a mean offset of half a code on I, which lies below the noise allowed at the smallest signal, as for survivor 18. Lane 3's smallest payload margins move from 295 to 305 codes for GFSK, 106 to 105 for 8DPSK and 361 to 307 for pi/4-DQPSK (of 4,096 a turn)
   * - 20
     - lane 2, ``tracking`` stuck at 0 in the GFSK timing loop's enable
     - lane 2's GFSK timing loop never steps. The longest GFSK packet on lane 2 has 280 decisions after its sync, over which an offset of 50 ppm moves the sample point by 0.17 sample, so the steps only pull in the correlator's first error, which the decisions tolerate (smallest margin 274 codes with the mutant, 263 without). No run gives lane 2 a long GFSK packet at the rate-offset limit, which is a weakness of the bench
   * - 21
     - lane 2 frequency loop, ``freq_phase[5]`` stuck at 0
     - the phase read by the decisions, the GFSK timing error and the correlator loses 1/128 turn on about half the samples. Lane 2's smallest payload margins fall from 263 to 248 codes (GFSK), 160 to 137 (8DPSK) and 420 to 401 (pi/4-DQPSK). The only visible effect is one or two more access addresses found at a swap (8 of 12 against 7 in ``boundary_syncs``), which the bench accepts, since the specification does not fix the sync latency at a boundary
   * - 92
     - lane 3 timing loop, ``last_bit`` without reset
     - ``last_bit`` is read only under ``edge_seen``, which is set only in a cycle that also loads ``last_bit``, and a reset, sync or restore clears both flags, so the value kept through a reset is never read. Equivalent by this reading, which the tool's proof did not decide
   * - 99
     - packet buffer 1 collar, ``done`` cleared in idle cycles
     - in 1.1 the collar's sequence registers sit behind its gate, whose enable (``start``, ``busy`` or the second check stage) falls before ``done`` rises. The mutated idle branch is then never clocked until the next start, so ``done`` equals the RTL's

The reasons come from reading the RTL at each mutated line and from probe runs that recorded decision margins, timing steps, packet lengths and the registers at each reset edge (seed 1, not kept). None rests on a formal proof. Two weaknesses of the locked bench follow from 20 and 21: no run checks a boundary sync exactly, and none sends a long GFSK packet at the rate-offset limit or a long 8DPSK packet at the smallest signal.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

The survivors that the tables above take to change no output were then compared with the RTL by the equivalence tool, each at the smallest scope that contains its mutation and, where that scope parts them, at the larger scope that holds the reason (``make mutant-proofs``). Each mutant is a patch in ``tests/cases/mutants``, written by hand from the place and change in sign-off's table and checked against the mutated cell in sign-off's mutant netlist. A change at a register's output pin also changes the value that the register holds when it does not load, so mutants 7, 16 and 104 make that hold path explicit. Both sides are lowered to Yosys's gate cells and compared from reset, with the clock gates taken as enables. A reset that ends at a clock edge does not count at that edge, which the removal checks of the timing sign-off stand for. The scope's own reset comes from the chip's ``clock_reset`` in functional mode, because an asynchronous reset pulse between two edges, which the synchronizer never passes on, otherwise parts mutant 5 from the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - scope
     - verdict
     - what parts the designs, or what was tried
   * - 5
     - ``nco_derotator``
     - undecided
     - no relation found within 600 s (two threads), nor within 300 s or 90 s
   * - 7
     - ``fec_decoder``, then ``lane`` with the capture strobes from ``clock_reset``
     - refuted in the module, undecided in the lane
     - the mutant inverts syndrome bit 0 at every edge, also while the syndrome holds. Code bits on consecutive cycles leave it inverted, and ``block_data`` differs at the end of the block. In the lane the code bits of a DM payload come one symbol apart, a multiple of ten cycles (110 to 130), and a packet keeps the lane clock running, so the bit has been inverted an even number of times whenever it is shifted on or used, and by this reading no pin can show it. The lane proof found no relation within 600 s
   * - 16
     - ``radio_ctrl`` with ``clock_reset``
     - proved, 3 s
     - ``rctl_fall`` every 10 cycles undoes the inverted hold. With ``rctl_fall`` free the mutant differs
   * - 18
     - ``baltrum_chip``
     - not run
     - the mutation is a pad input, so no smaller scope contains it, and the set-up has no SRAM models for the chip
   * - 27
     - ``sram_512x64`` with a model of the macro's access
     - refuted in the wrapper, caught by ``bist_commit``
     - the collar is busy with ``A_BIST_EN`` low for one cycle at the start of a run and two at its end, and the mutant lets a functional access through in them. BIST writes every word after the start, so only the end counts. There a statistics update or rebuild leaves its link's words undefined and host memory accesses are refused, which leaves the instant that a ``HOP_COMMIT`` writes into word 12
   * - 92
     - ``timing_loop``
     - proved, 42 s
     - at the default budget of 300 s with two threads. Budgets of 90 s and 150 s had left it undecided
   * - 95
     - ``lane`` with demodulator and bit unit cut, then ``baltrum_core`` with the SRAM wrappers cut
     - refuted in the lane, undecided in the core
     - in the lane two events wait when slot strobes and packet ends come closer together than the chip allows, or channel quality does not take the first. The core holds the timing that rules this out (see mutant 95 above), but its proof found no relation within 600 s
   * - 99
     - ``bist_collar``
     - proved with ``scan_en`` held at 0, 3 s
     - with ``scan_en`` free it is refuted, because ``scan_en`` opens the collar gate in idle cycles, the case that sign-off sets aside
   * - 104
     - ``access_correlator``
     - undecided
     - no relation found within 600 s (two threads), nor within 80 s
   * - 105
     - ``symbol_decide``, then ``lane`` with the capture strobes from ``clock_reset``
     - refuted in the module, undecided in the lane
     - each DPSK part starts with the fraction at 8/16 sample instead of 0, and each qualifying symbol moves it a quarter of the way to the measured value, so the centre phase and the threshold still differ slightly when the payload starts. The lane proof found no relation within 600 s. What this does to the decisions is given below
   * - 106
     - ``bit_unit``
     - refuted in the module, caught by ``tail_bytes``
     - the word register is no longer cleared at a sync, so bytes that a cut packet left in it reach the next payload's last word when that word is also its first

The case table's ``cut`` had no effect until now. read_slang flattens the design as it reads it, so ``expose`` found no instance of a cut module, and the earlier lane proof of mutant 95 held the demodulator and the bit unit. When a module is cut the script now reads the scope with its hierarchy kept and turns each cut module into a box before flattening. The lane proof of 95 is still refuted, in 2 s. Its core proof reads ``tests/cases/mutants/sram_boxes.sv``, empty boxes for the three SRAM macros. Each case also has a folder of its own (``NUMBER.SCOPE``), since two scopes of one mutant would otherwise share one.

**Mutant 106** shows only in the bytes beyond a payload, which the interface specification did not fix. It now does (Packet buffers: they read 0), and the run ``tail_bytes`` of the extra bench ``baltrum_xtb`` checks it. Each lane gets an LE 2M link of its own, in slots of 8,000 cycles with the fetch 3,000 cycles before each boundary. On every lane a 24-byte packet finds its sync 2,310 cycles before the boundary of slot 2, after the fetch point, so the lane is free and the swap cuts the packet with two payload bytes in the word register. A 1-byte packet follows in slot 2. The run checks that bytes 1 to 3 of its only word read 0, and checks the cut, every payload byte, descriptor and lane counter as the other runs do. It takes 1.1 to 2.0 s in Verilator. With the patch applied to a copy of the RTL all four lanes read 0xA4 (the cut packet's second byte) in byte 1, and sign-off's mutated design with mutant 106 fails on lane 1::

    MISMATCH at 374544.8 ns: lane 1 half 0: bytes 1 to 3 of the last payload word of link 1 mode 2 type 0x2 len 1 ch 27 lane 1 slot 2 (0 Hz, 0 ppm, h 0.50, amplitude 24, noise 0.0, ideal receiver 0 access-code errors): read 0xa4, expected 0x0

**Mutant 27** needs a ``HOP_COMMIT`` at the end of a BIST run. A commit is a register write, which BIST does not refuse, and its instant goes to the statistics memory. In the RTL that write is dropped while the collar is busy, so the commit stays pending with word 12 at 0, and it would take effect at the fetch for slot 0 unless the host writes word 12 again, as it does after every BIST (BIST beside lane traffic). The specification gave no outcome for this, and now gives one under Where requests meet, with the test-mode timing that we read from the RTL at seed 1: the write comes five cycles after the ``clk`` edge that takes the commit's 32nd bit. The run ``bist_commit`` brings the chip up without the clearing BIST, leaves the lanes off and locks link 3. It then starts BIST twice from the pin in test mode, and in each run writes a ``HOP_COMMIT`` for link 3 one bit per ``clk`` cycle, with its 32nd bit taken 5 edges before ``bist_done`` rises (the instant meets the last cycle of the run) or 4 edges before (the cycle after). It checks both edge counts (``bist_done`` 5,130 edges after the first with ``bist_start`` high), word 12 (0, then the instant), ``COMMIT_PENDING`` and its clearing by ``HOP_CANCEL``. It takes 0.6 s in Verilator. With the patch applied to a copy of the RTL, and on sign-off's mutated design with mutant 27, the first commit keeps its instant::

    MISMATCH at 57320.6 ns: link 3 statistics word 12 after a commit 5 edges before bist_done: read 0x100, expected 0x0

Both runs pass on the RTL at seeds 1 to 8 and fail with their mutant, patched or in sign-off's mutated design, at seeds 1 to 4. They also pass on the mutated design with no mutant on and with mutants 7, 95 and 105 (seed 1). The design was built as sign-off builds a bench, with the kit's SRAM models from the bench folder of the release 1.1 mutant check. Sign-off's mutant check itself was not run again.

**Mutant 105** stays a survivor. It makes the DPSK centre fraction rest at 8/16 of a sample instead of 0 outside a DPSK part, so each EDR part starts half a sample off and the measurement then pulls the fraction back an eighth of the difference per symbol. ``tests/unit/lane_demod/probe_mutant105.sh`` builds the lane_demod unit testbench (``CORR_PHASES`` 4) on the release's RTL and on the mutant and runs both on the same 96 runs of 300 payload symbols at amplitude 12 and 20 dB: pi/4-DQPSK and 8DPSK, sample shifts of 0 to 0.75, both of the testbench's pulses, +75 kHz with +50 ppm and -75 kHz with -50 ppm, seeds 501 to 506. Run at commit aa04fd6 on release 1.5's RTL, it found every payload symbol decided alike. The two differed only on the eighth of the ten EDR sync symbols, in three 8DPSK runs of seed 501 (the RTL wrong once, the mutant twice), and the bit unit skips the guard, reference and sync symbols (16 symbols) before an EDR payload. The RTL itself made 3 8DPSK payload symbol errors in 14,400, about 2e-4 per symbol at the smallest signal, and none in pi/4-DQPSK. So the mutant shows at the pins only where noise puts a payload symbol on a decision boundary, where the specification asks for no particular answer, and a test for it would rest on one noise draw. On release 1.4's fraction rule the same probe, not kept then, found one 8DPSK symbol that only the mutant got wrong and 7 runs with an RTL error.

The negative case is mutant 94 (``in_data`` stuck at 1 in the lane 1 FEC decoder, caught by ``packet_types``), which the same set-up refutes at once. Mutants 16, 99 and 92 are proved, and 27 and 106 are caught by the extra bench. The case table expects a difference for those two and for 7, 95 and 105 at the smaller scopes. ``make mutant-proofs`` still fails, on 5 and 104, on the lane or core proofs of 7, 95 and 105 (all undecided) and on 18, whose set-up has no SRAM models. None of these survivors is replaced in sign-off's count, and the two caught ones count only once sign-off's mutant check runs with the new runs.

Release 1.2
-----------

The bench is no longer locked, so each survivor of 1.1 that a test can reach got one, as runs of the extra bench ``baltrum_xtb``. Each drives the chip only through its pins and has its own watchdog.

**Mutant 10** (lane 3 timing loop, ``sample_index`` without reset) shows only after a reset while lane 3 counts, and packets received after such a reset do not show it, because the count is compared only with the correlator's index taken from the same count. The run ``lane3_resets`` gives lanes 2 and 3 twin links (the same context and hop map), so both lanes receive the same samples in the same cycles. A soft reset lands in mid-packet when lane 3's count is 6, timed from lane 3's ``FIRST_STAMP``, the release of ``rst_n`` and the measured length of an SPI write, and after the twins' next slot ``rst_n`` itself falls when the count is 3. Every packet after each reset must be read back, and bits 19 to 0 of context word 0 of link 3 (the timing phase and integrator) must equal link 2's after the swap that saves them, since two lanes fed alike from the same reset save the same loop state. The saved phase is the one place where the count reaches a pin. It takes about 4.2 s in Verilator. The mutant fails at seeds 1 to 5, at the offsets aimed at::

    MISMATCH at 660017.6 ns: link 3 timing phase against its twin link 2, after a soft reset in traffic: read 0x6, expected 0x0

**Mutant 20** (lane 2, ``tracking`` stuck at 0 in the GFSK timing loop's enable) needs a long GFSK packet at the rate-offset limit. The run ``gfsk_drift`` sends LE 2M packets of 190, 220, 255 and 180 bytes on lanes 0 to 3 at h = 0.45, +-50 ppm, +-75 kHz and 20 dB, with lanes 1 and 2 at amplitude 12. Each packet's symbol grid is placed against its lane's correlator entries. Lane 1 starts half a sample off the grid, between two entries, which is the GFSK pull-in case that release 1.1 listed as a weakness. It passed at every seed. Lane 2 starts 1.9 samples after an entry, where the correlator usually takes the earlier entry, so the timing starts almost two samples early and drifts to 2.5 by the end when the loop cannot step. It takes about 5.5 s. The mutant fails at 7 of 8 seeds, seed 1 among them, and passes at seed 7 and in the simulator in four states, whose random stream differs, since which entry the correlator takes depends on the noise::

    MISMATCH at 1364770.4 ns: lane 2 half 0: CRC flagged bad on link 2 mode 2 type 0x2 len 255 ch 18 lane 2 slot 1 (-75000 Hz, 50 ppm, h 0.45, amplitude 12, noise 1.2, ...), sent with a good CRC

**Mutant 21** (lane 2 frequency loop, ``freq_phase[5]`` stuck at 0) is not caught. The run ``dpsk_weak`` sends 3-DH3 packets of 368, 460, 552 and 276 bytes (552, the type's longest, on lane 2) at amplitude 12 with 0.85 rms noise, +-75 kHz and +-50 ppm, and passes on the RTL and on the mutant at every seed tried. The mutant moves each decision by at most 32 codes of the 4,096 in a turn, against an 8DPSK decision margin of 256. In a probe of lane 2's decisions (not kept) the largest error was 207 codes on the RTL and 203 on the mutant at seed 1, and 231 and 228 at seed 2. No input within the specification turns that into a certain failure, so 21 stays a survivor with this measured reason. The same probe found other lanes' largest 8DPSK errors at 246 to 255 codes, 1 to 10 codes from a wrong decision, in 1,000 to 1,500 symbols, which with the 5e-4 symbol error rate under mutant 105 above is a weakness of the demodulator at the smallest signal.

All three runs pass on the RTL in Verilator (seeds 1 to 8 for ``gfsk_drift`` and ``dpsk_weak``, 1 to 5 for ``lane3_resets``) and in the simulator in four states at seed 1. The mutations were applied by hand to one lane in a copy of the RTL.


The whole sign-off of release 1.2 (record 19) drew the same 50 mutants as 1.1, since the RTL changed only by two assertions, which the draw leaves out. With the extra benches it caught 27 of 30 over all modules and 15 of 20 in control logic, against 26 and 14, so the mutant check passes and its pending row is gone. ``lane3_resets`` caught 10 as aimed, and its comparison of the loop state that two twin lanes save also caught 18, 19, 20 and 21, each of which makes lane 2 or lane 3 differ from its twin. ``bist_commit`` caught 27 and ``tail_bytes`` 106. On the main bench alone, which is what a release counts, the figures stay 19 of 30 and 12 of 20 (``signoff run --only mutants`` without the extra benches, on the release RTL), because the new runs are in the extra bench. Each remaining survivor has its proof or its reason:

.. list-table::
   :header-rows: 1

   * - survivor
     - proof or reason
   * - 5 (``table_valid`` never reset)
     - reason in the first table of `Surviving mutants`_; proof undecided at 600 s
   * - 7 (syndrome bit 0)
     - reason in `Proofs of the survivors`_; refuted in the module, undecided in the lane
   * - 16 (``shift[14]`` inverted)
     - proved to change no output
   * - 92 (``last_bit`` never reset)
     - proved to change no output
   * - 95 (tail entry never loads)
     - reason in the first table of `Surviving mutants`_ (two events never wait); refuted in the lane, undecided in the core
   * - 99 (collar ``done``)
     - proved with ``scan_en`` held at 0; with ``scan_en`` free it shows only when a gate's test pin rises
   * - 104 (step sign outside a restart)
     - reason in the first table of `Surviving mutants`_; proof undecided at 600 s
   * - 105 (fraction held at 8)
     - measured reason in `Proofs of the survivors`_; refuted in the module, undecided in the lane

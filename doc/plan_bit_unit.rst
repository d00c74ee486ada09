Bit unit and lane
=================

A lane is the DSP chain of one radio (``lane_demod``), the bit unit (``bit_unit``) that turns its symbols into packets, and the logic around them in ``lane``: the link registers, the lane counters and descriptors, the packet-buffer port and the statistics events. The DSP chain and the bit unit run on the lane's own gated clock. Everything that the host or the shared units reach hangs on the free ``clk``, so the registers stay readable and a restore is taken while the lane is disabled. From release 1.1 those registers sit behind gates of their own on ``clk`` (link, descriptor, sample counter, event counters, event queue and buffer port), each opened by the events that load it, and the bit unit's sequencer and the FEC decoder's data have gates behind the lane's.

The bit unit
------------

The bit unit waits for ``sync_found`` while ``search_en`` is high, which it is whenever the unit is idle and the lane has a link of mode 1 to 5. It takes the sync in the cycle it arrives, pulses ``pkt_start`` one cycle later and keeps ``in_packet`` high until the cycle of ``pkt_end``. The first ``sym_valid`` after ``sync_found`` carries the first symbol after the sync word or access address. From there the unit steps through these states:

.. list-table::
   :header-rows: 1

   * - state
     - work
     - next
   * - ``IDLE``
     - search
     - at a sync, ``BODY`` for LE and ``TRAILER`` for Classic
   * - ``TRAILER``
     - four symbols are skipped
     - ``HEADER``
   * - ``HEADER``
     - 54 symbols, each three voted into one header bit
     - ``DECIDE`` after the 18th bit
   * - ``DECIDE``
     - HEC and type are judged, in one cycle
     - ``FINISH`` on a bad HEC or an unknown type, ``EDR_SYNC`` for DPSK types, else ``BODY``
   * - ``EDR_SYNC``
     - 16 symbols are skipped: the guard (5), the reference and the 10 sync symbols
     - ``BODY``
   * - ``BODY``
     - payload header (or LE PDU header), payload and CRC, one bit at a time
     - ``FINISH`` after the last CRC bit, or at once on a length above the type's most
   * - ``FINISH``
     - waits until the last payload word is acknowledged, then pulses ``pkt_end``
     - ``IDLE``

For LE the PDU header takes the place of the payload header, with 16 bits and the length in [15:8], so LE and Classic share the body logic. The unit never needs more than one cycle per bit, while symbols come at least 60 cycles apart, so nothing in it is pipelined beyond its registers.

De-whitening, HEC and CRC
~~~~~~~~~~~~~~~~~~~~~~~~~

The whitening register is loaded with ``seed`` at the sync and steps once for every data bit, from the first header bit (for LE, the first PDU header bit) to the last CRC bit. Trailer, guard and sync symbols, FEC parity bits and the padding of the last FEC block do not step it.

The HEC register starts at the UAP (context word 0 bits [44:37]) and takes the first ten de-whitened header bits. The CRC uses one 24-bit register for both formats. For LE it starts at the CRC init (word 0 bits [60:37]) with polynomial ``0x00065B``. For Classic the 16-bit CRC sits in bits [23:8], starts at ``{UAP, 0x00}`` and uses ``0x1021`` shifted up by eight, so both take the same step with the feedback from bit 23. In the received HEC and CRC fields each de-whitened bit is compared with the register's top bit, and the register then shifts left without feedback. Any difference marks the packet as failed.

Body bits
~~~~~~~~~

Body bits leave a 10-bit shifter one per cycle. A GFSK symbol loads one bit, a pi/4-DQPSK symbol two (``sym_dpsk[1]`` first), an 8DPSK symbol three (``sym_dpsk[2]`` first) and a decoded FEC block ten. An assertion checks that a symbol never arrives while bits of the one before are still waiting.

DM types go through ``fec_decoder``. It takes ten data bits and then five parity bits, ``p[4]`` first, runs the parity register over the received data bits and compares the result with the received parity. If the difference equals the syndrome of a single error in data bit i, bit i is flipped. A difference that points at a parity bit leaves the data alone, and one that matches nothing (two or more errors) passes the block unchanged for the CRC to catch. The corrected block leaves the decoder one cycle after its 15th symbol. It is de-whitened on its way out of the shifter, because DM data is whitened before it is encoded.

Types
~~~~~

The type decides the body, the payload header and the most bytes:

.. list-table::
   :header-rows: 1

   * - TYPE
     - BR link (mode 3)
     - EDR link (mode 4 or 5)
   * - 0x3
     - FEC, 1-byte header, 17
     - FEC, 1-byte header, 17
   * - 0x4
     - GFSK, 1-byte header, 27
     - pi/4-DQPSK, 2-byte header, 54
   * - 0x8
     - unknown
     - 8DPSK, 2-byte header, 83
   * - 0xA
     - FEC, 2-byte header, 121
     - pi/4-DQPSK, 2-byte header, 367
   * - 0xB
     - GFSK, 2-byte header, 183
     - 8DPSK, 2-byte header, 552
   * - 0xE
     - FEC, 2-byte header, 224
     - pi/4-DQPSK, 2-byte header, 679
   * - 0xF
     - GFSK, 2-byte header, 339
     - 8DPSK, 2-byte header, 1021

On an EDR link we take the modulation from the type, as the type names it (2-DH types in pi/4-DQPSK, 3-DH types in 8DPSK), on either EDR mode. The interface specification also ties pi/4-DQPSK to mode 4 and 8DPSK to mode 5. Both readings agree as long as a mode 4 link sends 2-DH types and a mode 5 link 3-DH types, which is what we test. The specification should settle the other cases.

For a DPSK type the unit sets ``decide_mode`` (2 for pi/4-DQPSK, 3 for 8DPSK) and ``loop_hold`` in ``DECIDE`` and clears both at ``pkt_end`` or an abort. It then skips exactly 16 symbol strobes, so ``lane_demod`` must give one ``sym_valid`` per symbol period through the guard.

Packet end
~~~~~~~~~~

At the last payload header bit the unit takes the length (LE bits [15:8], a 1-byte header bits [7:3], a 2-byte header bits [12:3]). A length above the type's most ends the packet at once, a length of 0 goes straight to the CRC. ``pkt_end`` comes with these flags:

.. list-table::
   :header-rows: 1

   * - outcome
     - ``pkt_stored``
     - ``pkt_crc_ok``
     - ``pkt_hec_fail``
   * - good packet
     - 1
     - 1
     - 0
   * - CRC failure
     - 1
     - 0
     - 0
   * - HEC failure
     - 0
     - 0
     - 1
   * - unknown type, or length above the most
     - 0
     - 0
     - 0

``pkt_type`` is the Classic TYPE or the LE PDU type, ``pkt_len`` the payload bytes, and ``pkt_hdr`` the layout of the ``HDR`` register, with bits [21:16] zero for LE.

Payload bytes are shifted in least significant bit first and packed four to a word, the first byte in [7:0]. A word is requested when it is full or holds the last byte, so the last word is padded with zero bytes. ``wr_word`` counts words from 0 within the half. ``wr_req`` stays high until ``wr_ack``, and the next word cannot be ready for at least 32 bit times. An assertion checks that no word is ready while the one before still waits.

An abort returns the unit to ``IDLE`` at the next edge from any state. It gives no ``pkt_end``, drops a word that waits for its acknowledge, and clears ``loop_hold`` and ``decide_mode``.

The lane
--------

Link registers
~~~~~~~~~~~~~~

A ``restore`` pulse loads the link, the mode (word 0 bits [63:61]), the CRC init (bits [60:37]), the loop state (bits [19:0]), the sync word (word 1), the channel and the seed, and sets ``has_link``. ``go_idle`` clears ``has_link`` and leaves the rest. The demodulator sees the restore one cycle late, when these registers already hold the new link, and gets mode 0 while the lane has no link. ``loop_state`` is the demodulator's own output.

Clock gate
~~~~~~~~~~

The gate is enabled while ``lane_enable`` or ``in_packet`` is high, for 40 cycles after ``lane_enable`` falls, and for ``restore``, ``go_idle`` and the delayed restore. The 40 cycles let the last sample leave the chain, whose correlation ends 23 cycles after its strobe. A flop behind the gate keeps its output while the clock is off, so a pulse that was high when the clock stopped would stay high for good. The lane therefore takes a pulse from the gated side (``sample_strobe``, ``sample_dropped``, ``pkt_start``, ``pkt_end`` and ``wr_req``) only when the edge before was delivered, which a register of the gate enable tells.

Cut packets
~~~~~~~~~~~

A ``restore`` or ``go_idle`` while the lane is in a packet and not held aborts the packet, and ``ABORTS`` counts it. A held lane is never swapped, and an assertion checks that no ``restore`` or ``go_idle`` reaches it. Clearing ``lane_enable`` in a packet aborts it as well, because the stopped demodulator would otherwise leave the lane in the packet, and held, for good. That cut is not counted, since ``ABORTS`` counts slot swaps.

Buffer halves and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``pkt_start`` the lane takes half 0 if it is free, else half 1 if that is free, else no half. Payload words go to address ``{half, wr_word}``. Without a half they are acknowledged and dropped. At ``pkt_end`` with ``pkt_stored``:

* with a half, the half's ``DESC`` and ``HDR`` are written and its full bit set, ``PACKETS`` counts and ``pkt_ready_evt`` pulses;
* without one, ``BUF_DROPS`` counts and ``pkt_drop_evt`` pulses.

Any other end, or an abort, gives the half back unused. Both events come one cycle after ``pkt_end``. A drop is thus counted at the packet's end, and only for a packet that would have been stored. ``RELEASE`` clears the full bit of each half written with a 1. A release in the same cycle as that half's descriptor write leaves the half full. An assertion checks that no payload write goes to a full half.

Lane counters
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - ``ACCEPTED``, ``DROPPED``
     - sample strobes and sample drops from the demodulator
   * - ``FIRST_STAMP``, ``LAST_STAMP``
     - ``cycle_count`` in the cycle of the first and of the latest accepted sample
   * - ``SYNCS``
     - syncs taken by the bit unit
   * - ``PACKETS``
     - descriptors written
   * - ``CRC_FAILS``
     - packet ends with ``pkt_crc_ok`` low and a good HEC: a bad CRC, an unknown type or a length above the most, whether stored or not
   * - ``HEC_FAILS``
     - packet ends with ``pkt_hec_fail``
   * - ``BUF_DROPS``
     - packets that would have been stored and had no half
   * - ``ABORTS``
     - packets cut by a swap

``clear_counters`` clears all ten and wins over an event in the same cycle. The first accepted sample after reset or a clear sets ``FIRST_STAMP``.

Host and buffer port
~~~~~~~~~~~~~~~~~~~~

The port registers drive the packet-buffer wrapper, so a request launched at one edge is taken by the macro at the next, and read data sits in the wrapper's output register one edge later. A bit unit write and a host access that arrive in the same cycle are served in that order, the host one cycle later. The host then reads the word just written.

.. list-table::
   :header-rows: 1

   * - access
     - cycles from the first cycle of ``reg_sel`` or ``buf_sel`` to ``hack``
   * - register read or write
     - 1
   * - buffer write
     - 1, or 2 when the lane writes in that cycle
   * - buffer read
     - 4, or 5 when the lane writes in that cycle

For example, when ``buf_sel`` for a read of word 3 meets the lane's write of word 3 in cycle 0, the write is on the port in cycle 1, the read in cycle 2, the data in the wrapper in cycle 4, and ``hack`` with the new word in cycle 5.

Statistics events
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - when
   * - ``stat_crc_fail``
     - at every packet end with ``pkt_crc_ok`` low, HEC failures included
   * - ``stat_no_sync``
     - at ``slot_strobe``, if the lane has a link, was not held in the slot that ends, and took no sync since the last ``slot_strobe``, ``restore`` or ``go_idle``
   * - both
     - carry the lane's link and channel at the time of the event

The ``held`` input already belongs to the next slot at the strobe, so the lane keeps the value taken at the strobe before. A sync that an old link finds between the strobe and its restore is cut and does not count for the new link. Events wait in a two-entry queue until ``stat_ack``. A third event while two wait is lost. This cannot happen in operation, because a lane makes at most one event per packet end and one per slot, and channel quality takes each within a few cycles.

Unit tests
----------

Both testbenches build their symbol streams from the air formats of the interface specification and check the bytes, fields and counters that come out. ``tests/unit/bit_unit/run.sh`` drives the bit unit directly, with an acknowledge delay of zero to two cycles. ``tests/unit/lane/run.sh`` lints the lane with the real DSP chain, then runs the lane with a symbol player in place of ``lane_demod``, a model of the packet-buffer wrapper and a behavioural model of the clock-gate cell.

.. list-table::
   :header-rows: 1

   * - bench
     - cases
   * - bit unit
     - LE 1M with a good CRC, LE 2M of 251 bytes with a bad CRC, an empty LE PDU, a DH1 of 27 bytes, a DM1 and a DM3 with one error in every FEC block, a 2-DH1, a 3-DH5 of 1,021 bytes, a bad HEC, a DH1 length of 28, type 0x8 on a BR link, an abort in the payload and an abort while a word waits. Every Classic header has one wrong copy in three of some bits.
   * - lane
     - restore while disabled, sample counts and stamps with drops and a stop while the strobe is high, descriptors and payload in both halves, a host read in the cycle of the lane's write, a drop with both halves full, release, a bad HEC, cuts by restore, ``go_idle`` and disable, a held lane across a strobe, every rule of the no-sync event, the event queue filled past two, a 3-DH5 of 1,021 bytes into half 1, a stop in the cycle of ``pkt_end`` (counted once, with the clock running on for exactly the 40 cycles), a datapath reset in a packet with a register read in the first cycle after it, and a clear

Both print ``BENCH PASS`` on the present RTL, and ``+wrong_expectation`` changes one expected bit per packet to show the checks failing. The benches are written by the author of the RTL from the same reading of the specification. A misreading shared by both, such as a bit order, passes. The real ``lane_demod`` has not been run with the bit unit, so the guard count and the DPSK bit order at that boundary are checked only against this page.

Fixes after top-level integration
---------------------------------

The top-level testbench clears ``lane_enable`` to freeze the lane counters before it reads them, and enables the lanes again afterwards. The lane's clock used to stop at once, so a sample could be frozen between its strobe and its NCO update. After the enable, the next strobe came before that update, and the frequency loop assertion fired in the ``workload`` and ``modulations`` runs. The clock gate now stays open for 40 cycles after ``lane_enable`` falls. A packet that is cut by the disable still ends in the first of those cycles, as before.

The stop case of the lane testbench used to check that ``pkt_end`` stays high while the clock is stopped. With the drain that can no longer happen, so the case now checks that the clock still runs 39 cycles after the disable and has stopped two cycles later, and that the packet end counts once. Against the lane without the drain it fails on the first of these checks. Both unit testbenches pass on the present RTL.


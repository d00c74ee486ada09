=====================================
Baltrum-MLR interface specification
=====================================

Baltrum-MLR receives packets from four external 2.4 GHz radios, one demodulation lane each, and hands them to a host over an SPI target port. This page specifies what is seen at the pins and in the registers and memories, fully enough to verify the chip from. Terms follow the Bluetooth Core Specification where a field has the same meaning there, but where this page defines a bit order, polynomial or seed, this page is the reference.

Pins
====

Every signal pin goes through a pad. Times are at the pins, at the slow corner.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - side
     - function
   * - ``clk``
     - in
     - south (westmost)
     - 120 MHz core clock; 20 MHz in scan shift
   * - ``rst_n``
     - in
     - west
     - chip reset, low active, asynchronous assertion
   * - ``test_mode``
     - in
     - west
     - test mode (scan, pin-started BIST); low in operation
   * - ``scan_en``
     - in
     - west
     - scan shift enable; only acts while ``test_mode`` is high
   * - ``bist_start``
     - in
     - west
     - a rising edge starts memory BIST while ``test_mode`` is high
   * - ``bist_done``
     - out
     - west
     - high once BIST has ended, until the next start or ``rst_n``
   * - ``host_irq``
     - out
     - west
     - level interrupt; in test mode the BIST fail flag
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - south
     - SPI mode 0 target, up to 25 MHz
   * - ``spi_miso``
     - out
     - south
     - SPI data out, changes at the falling edge of ``spi_sck``
   * - ``rf0_d[5:0]`` .. ``rf3_d[5:0]``
     - in
     - north (0, 1), east (2, 3)
     - radio sample words, two's complement
   * - ``rf_clk``
     - out
     - north
     - 24 MHz sample word clock, shared by the four radios
   * - ``rf_iq``
     - out
     - north
     - high while the radios should present the I word
   * - ``rctl_clk``, ``rctl_data``, ``rctl_le``
     - out
     - east
     - 12 MHz radio control bus, shared by the four radios

In scan shift (``test_mode`` and ``scan_en`` high) ``rf0_d[5:0]`` carry the six scan inputs, and ``rf_iq``, ``rctl_data``, ``rctl_le``, ``host_irq``, ``bist_done`` and ``spi_miso`` carry scan outputs 0 to 5.

The die is 2,726 um square, seal ring included, with 58 pads of the kit's I/O library on 70 um bond pads: 18 on the north side, 19 on the east, 11 on the south and 10 on the west, with core supply pads (``vdd``, ``vss``) on every side and I/O supply pads (``iovdd``, ``iovss``) on every side. The core is 1,961.76 x 1,961.82 um, frozen with the RTL at 53% utilization (implementation plan, Frozen outline).

Clocks and the core frame
=========================

All core logic runs on ``clk``. A free-running phase counter divides ``clk`` by ten into the core frame, phases 0 to 9, which starts at phase 0 when ``rst_n`` is released. The forwarded clocks and strobes are registered outputs of that counter:

.. list-table::
   :header-rows: 1

   * - output
     - high in phases
     - notes
   * - ``rf_clk``
     - 0, 1, 5, 6
     - rises entering phases 0 and 5 (clk divided by 5, 40% duty)
   * - ``rf_iq``
     - 7, 8, 9, 0, 1
     - changes with the falling edge of ``rf_clk``
   * - ``rctl_clk``
     - 0 to 4
     - clk divided by 10

A radio samples ``rf_iq`` at each rising edge of ``rf_clk`` and drives the I word (``rf_iq`` was high) or the Q word 2 to 12 ns after that edge, holding it until at least 2 ns after the next rising edge. The core captures the word at the fourth ``clk`` edge after the ``rf_clk`` edge, so the I word is taken entering phase 4 and the Q word entering phase 9. One complex sample per radio thus arrives every ten cycles (12 MS/s).

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - what it clears
   * - chip reset
     - ``rst_n`` low, released through a two-stage synchronizer on ``clk``
     - everything, the registers below to their reset values and the SPI holding registers. ``spi_miso`` goes low as ``rst_n`` falls
   * - SPI frame reset
     - ``spi_cs_n`` high
     - the SPI bit counter and shift registers, and ``spi_miso``
   * - soft reset
     - ``CTRL.soft_reset``, set by ``rst_n``
     - the lanes, slot scheduler, context manager and channel-quality unit, with their registers. The SPI target, host registers, interrupt logic, BIST and radio controller stay up, and the radio controller ends the frame under way (see below)

After ``rst_n`` rises, ``spi_cs_n`` must be seen high by the core for three ``clk`` cycles before a transfer is taken. A transfer whose ``spi_cs_n`` fell earlier is refused whole: it makes no access, and ``spi_miso`` is low throughout. A transfer that is under way when ``rst_n`` falls makes no access from then on. In a read, ``spi_miso`` goes low as ``rst_n`` falls, without waiting for an edge of ``spi_sck``, and stays low until ``spi_cs_n`` rises, also after ``rst_n`` has risen again. The next transfer after ``spi_cs_n`` has risen again is taken normally.

A unit in soft reset accepts nothing. A lane under soft reset takes no radio samples (its counters do not move), and the SPI target refuses every register and memory access to the units in soft reset, with the status given under `Refused accesses`_. ``CTRL.soft_reset`` reads 1 after ``rst_n``, so the host releases the datapath after setting it up. A lane accepts the first sample strobe after the release, and a register access that reaches the core in the first cycle after the release is taken.

The radio controller is not reset by the soft reset, so ``rctl_data`` and ``rctl_le`` change only at falling edges of ``rctl_clk`` through a soft reset too. The soft reset takes effect at the fourth ``clk`` edge after the ``spi_sck`` edge that takes the 32nd bit of the ``CTRL`` write, or at the fifth when the request synchronizer takes the request one cycle late. A frame whose ``rctl_le`` has risen at or before that edge is sent whole and followed by its two periods with ``rctl_le`` low, so it ends at most 16 ``rctl_clk`` periods (1.33 us) later. The frames that were still waiting are dropped, and no frame begins while the soft reset holds. After the release, frames are sent again from the next fetch point.

SPI transfers
=============

The target uses SPI mode 0: ``spi_mosi`` is sampled at the rising edge of ``spi_sck`` and ``spi_miso`` changes at the falling edge, most significant bit first. Each transfer starts with ``spi_cs_n`` falling and ends with it rising. ``spi_cs_n`` must stay high for at least 80 ns between transfers.

.. list-table::
   :header-rows: 1

   * - byte
     - write transfer
     - read transfer
   * - 0
     - ``0`` then address bits 14 to 8
     - ``1`` then address bits 14 to 8
   * - 1
     - address bits 7 to 0
     - address bits 7 to 0
   * - 2
     - data word, 32 bits
     - dummy byte, ``spi_miso`` low (``spi_mosi`` is ignored from here on)
   * - then
     - further data words
     - data words, 32 bits each

Addresses count 32-bit words. After each word the address increments by one, so a long transfer streams consecutive words. A read fetches ahead of the host. While a word is shifted out the next word is read, and at its last bit the word after that, so a read of *n* words also reads the two words that follow them. A refusal of either sets ``STATUS.refused_read``. A write is carried out once its 32nd bit has been taken, even if ``spi_cs_n`` rises 2 ns after that edge. A word that was cut short by ``spi_cs_n`` is discarded and writes nothing. During the command, address and dummy bytes ``spi_miso`` is low.

Writes need no acknowledge: the core completes each write within 1.28 us, before the next word can arrive. A read's access is complete before the dummy byte ends. The core carries out accesses one at a time in the order of their transfers, so a read sees every write of an earlier transfer.

Refused accesses
----------------

A refused read returns the status word below in place of data and sets ``STATUS.refused_read``. A single read of ``BIST_STATUS`` (``0x07``) therefore sets it, because the read also fetches ``0x08`` and ``0x09``. A refused write changes nothing, and sets ``STATUS.refused_write``.

.. list-table::
   :header-rows: 1

   * - read value
     - cause
   * - ``0xBAD00001``
     - the unit behind the address is in soft reset
   * - ``0xBAD00002``
     - a memory address while BIST runs, up to and including the cycle in which BIST ends
   * - ``0xBAD00003``
     - an unmapped address

When more than one cause applies, an unmapped address comes first, then BIST, then soft reset. A memory access during a BIST started over SPI therefore returns ``0xBAD00002``.

Address map
===========

.. list-table::
   :header-rows: 1

   * - word address
     - contents
     - in soft reset
   * - ``0x0000``-``0x001F``
     - host registers
     - taken
   * - ``0x0020``-``0x002F``
     - schedule entries 0 to 15
     - refused
   * - ``0x0030``-``0x003F``
     - slot and channel-quality registers
     - refused
   * - ``0x0040``-``0x007F``
     - lane registers, 16 words per lane
     - refused
   * - ``0x0800`` + 512 x lane
     - packet buffer of lane 0 to 3 (512 words)
     - refused
   * - ``0x1000``-``0x13FF``
     - channel statistics (512 x 64 bits)
     - refused
   * - ``0x1400``-``0x147F``
     - hop maps (64 x 64 bits)
     - refused
   * - ``0x1480``-``0x14FF``
     - link contexts (64 x 64 bits)
     - refused

A 64-bit memory word *n* appears as two 32-bit words: address base + 2 *n* holds bits 31 to 0, base + 2 *n* + 1 bits 63 to 32. A write of the low half is held in the chip, and the write of the high half writes all 64 bits, so the host writes the low half first. Each read reads the memory afresh.

Host registers
==============

Unlisted bits read 0 and ignore writes. W1C bits clear where a 1 is written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
   * - ``0x00``
     - ``ID``
     - read only, ``0xBA170001``
     - 
   * - ``0x01``
     - ``CTRL``
     - [0] ``soft_reset``, [1] ``sched_enable``, [2] ``sched_repeat``, [7:4] ``lane_enable``, [8] ``clear_counters`` (write 1, reads 0)
     - ``0x00000001``
   * - ``0x02``
     - ``STATUS``
     - [0] ``refused_write`` W1C, [1] ``refused_read`` W1C, [2] ``commit_refused`` W1C, [8] ``soft_reset_active``, [9] ``bist_running``, [10] ``bist_done``, [11] ``bist_fail``
     - 0
   * - ``0x03``
     - ``IRQ_STATUS``
     - W1C: [3:0] packet ready per lane, [7:4] packet dropped per lane, [8] rebuild ready, [9] rebuild failed, [10] schedule underrun, [11] BIST done
     - 0
   * - ``0x04``
     - ``IRQ_ENABLE``
     - [11:0], as ``IRQ_STATUS``
     - 0
   * - ``0x05``
     - ``CYCLE``
     - read only, free-running ``clk`` cycle count, 32 bits
     - 0
   * - ``0x06``
     - ``BIST_CTRL``
     - [0] ``start`` (write 1, reads 0), [1] ``invert_expect``
     - 0
   * - ``0x07``
     - ``BIST_STATUS``
     - read only: [0] running, [1] done, [2] fail, [9:3] fail per memory (pbuf0 to pbuf3, stats, hopmap, context), [31:16] refused starts
     - 0
   * - ``0x10``
     - ``SYNC_LE``
     - [9:0] ``weight``, [22:16] ``error_limit``: sync thresholds of LE 1M and LE 2M links
     - ``0x00020036``
   * - ``0x11``
     - ``SYNC_CLASSIC``
     - [9:0] ``weight``, [22:16] ``error_limit``: sync thresholds of BR and EDR links
     - ``0x00040060``

``host_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``. ``CTRL.clear_counters`` clears every lane counter (accepted, dropped, time stamps, packet counts). A lane whose ``lane_enable`` bit is clear takes no samples and finds no sync, and each slot of a link scheduled on it counts as one without a sync (`Slots and schedule`_). ``BIST_CTRL.invert_expect`` inverts the data that the BIST comparators expect, so that a run fails on good memories; it checks the fail path end to end.

The other host addresses, ``0x08`` to ``0x0F`` and ``0x12`` to ``0x1F``, are unmapped (`Refused accesses`_).

Sync thresholds
---------------

Every lane looks for its link's sync word or access address by judging each window of the last 64 (Classic) or 32 (LE) symbols against it. The thresholds come from the register of the link's mode, ``SYNC_LE`` for LE 1M and LE 2M and ``SYNC_CLASSIC`` for BR and both EDR modes. Each symbol of a window gives a soft value from -7 to +7, the phase change over the symbol in steps of 22.5 degrees (LE) or 11.25 degrees (Classic) with the offset removed, rounded down, or an erasure when the sample was below the presence level. A term agrees when its sign is that of the expected bit, and the agreeing weight of a window is the sum of the magnitudes of its agreeing terms. A term is faint when its value is 0 or -1 (a phase change of less than one step either way). A term is doubtful when it is faint, erased or of the opposite sign. A term is wrong when it is erased, or when it is of the opposite sign and not faint (LE) or of magnitude 2 or more (Classic). A window matches when it has at most ``error_limit`` wrong terms, at most ``error_limit`` + 4 (LE) or ``error_limit`` + 5 (Classic) doubtful terms, and an agreeing weight of at least ``weight``. An erasure adds nothing to the weight, so the largest agreeing weight of a window is 7 per term, 224 for LE and 448 for Classic.

The reset values are at most two wrong terms and a weight of 54 for LE, and at most four and 96 for Classic. With them a lane finds the signals of `Signals received`_. As an example, writing ``0x00010040`` to ``SYNC_LE`` asks every LE window for at most one wrong term, at most five doubtful terms and an agreeing weight of at least 64.

A lane judges a window only when all of its symbols arrived after the lane last started to search. It starts to search after a restore and after each packet has ended (`Slots and schedule`_), so it can sync again only 64 (Classic) or 32 (LE) symbols later, and it syncs once on each packet. A packet that follows within that time is still found when its sync word or access address arrives after the previous packet ended.

With the reset values, a window on the symbol grid matches only if it is within four (Classic) or two (LE) bit errors of the sync word or access address. A window at any other sample phase matches only if the symbol-grid window nearest to it is within nine (Classic) or six (LE) bit errors (at exactly half a symbol off the grid, one of the two nearest). This holds at every sample phase for a signal without noise and with the offset removed. On random GFSK data with noise 20 dB below the signal, the correlator repair runs of release 1.5 (run record 22) found no false sync in 319,072 searched Classic symbols or in 159,680 searched symbols each of LE 1M and LE 2M (``CORR_PHASES`` = 4).

One write sets both thresholds of one mode, so a comparison never pairs a new weight with an old error limit. A write applies to every comparison made after the ``clk`` cycle in which it is carried out, and a comparison in that cycle may use the old or the new pair. A write while a lane searches, or while the lanes swap links, changes only the comparisons that follow it. A match that a lane has already made stands and is reported, and a packet under way is received to its end. After a swap the lane compares with the register of its new link's mode.

Only the chip reset (``rst_n``) returns the two registers to their reset values. A soft reset leaves them as written, and they are read and written during a soft reset like every other host register (`Resets`_).

Both ends of the range are legal, and the outcome follows from the rules of the lanes:

- A weight above the largest agreeing weight (225 or more for LE, 449 or more for Classic) finds nothing. A lane with a link of that mode finds no sync in any slot, so ``SYNCS`` stays as it is and nothing is stored. As in any slot without a sync, each slot in which the lane had the link and was not held counts one interference for that link and channel in the channel statistics (`Slots and schedule`_), and a count that reaches its ``CQ_THRESH`` threshold queues a rebuild of the link's hop map.
- A weight of 0 with an error limit of at least the number of terms (32 for LE, 64 for Classic) lets every window match, noise included. A lane with a link of that mode syncs on noise as soon as its history has refilled, 32 (LE) or 64 (Classic) symbols after a restore or after its previous packet ended. Each such sync counts in ``SYNCS``, and the packet read from noise ends as any false sync does (`Lane registers`_, `Packets in the buffer`_). An LE packet fails its CRC and is stored with the CRC-good bit of ``DESC`` clear and its packet-ready event, or is dropped and counted in ``BUF_DROPS`` when both halves are full, and ``CRC_FAILS`` counts it in either case. A Classic packet fails its HEC in about 255 of 256 cases, counts in ``HEC_FAILS`` and stores nothing, and one that passes the HEC ends as a CRC failure. Every one of these packet ends counts one CRC failure for the link and channel in the channel statistics. A lane that is inside such a packet at the fetch point is held, so its schedule entry is skipped and counted in ``SKIPS``, and a packet that a swap cuts counts in ``ABORTS``.

Writing the reset values back ends the false syncs. The lane finishes the packet that it is in and then searches with the new pair.

Slot and channel-quality registers
----------------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
   * - ``0x20`` + e
     - ``SCHED[e]``
     - [5:0] radio 0 entry, [13:8] radio 1, [21:16] radio 2, [29:24] radio 3 (each: [5] valid, [4:0] link); [31] ready (set by every write, cleared when consumed)
     - 0
   * - ``0x30``
     - ``SLOT_LEN``
     - [17:0] slot length in cycles; below 4,000 acts as 4,000; takes effect at the next boundary
     - 75,000
   * - ``0x31``
     - ``RETUNE_LEAD``
     - [15:0] cycles before the slot boundary at which the next entry is fetched, 2,000 or more (see Slots and schedule for a smaller value); above ``SLOT_LEN`` - 33 acts as ``SLOT_LEN`` - 33; takes effect at the next boundary
     - 6,000
   * - ``0x32``
     - ``SLOT_NUMBER``
     - [15:0] the current slot's number; writable while ``sched_enable`` is 0
     - 0
   * - ``0x33``
     - ``SCHED_LEN``
     - [4:0] entries in use, 1 to 16 (0 acts as 1, more as 16); a fetch within 18 cycles after a write still uses the old length
     - 16
   * - ``0x34``
     - ``UNDERRUNS``
     - read only, [15:0] slots with no ready entry
     - 0
   * - ``0x35``
     - ``SKIPS``
     - read only, [7:0] per radio r at [8r+7:8r]: entries skipped because the lane was held
     - 0
   * - ``0x36``
     - ``CQ_THRESH``
     - [3:0] CRC failure threshold, [11:8] interference threshold
     - ``0x0000_0404``
   * - ``0x37``
     - ``HOP_LOCK``
     - write [4:0] link: lock its staging words; reads the 32 lock bits
     - 0
   * - ``0x38``
     - ``HOP_CANCEL``
     - write [4:0] link: release its lock
     - 
   * - ``0x39``
     - ``HOP_COMMIT``
     - write [4:0] link, [31:16] instant (a slot number)
     - 
   * - ``0x3A``
     - ``REBUILD_READY``
     - W1C bit per link: a rebuilt map waits in the link's staging words
     - 0
   * - ``0x3B``
     - ``REBUILD_FAILED``
     - W1C bit per link: a rebuild found too few good channels
     - 0
   * - ``0x3C``
     - ``REBUILD_REQ``
     - write [4:0] link: rebuild its map now
     - 
   * - ``0x3D``
     - ``COMMIT_PENDING``
     - read only, bit per link
     - 0
   * - ``0x3E``, ``0x3F``
     - 
     - unused, read 0 and ignore writes (refused in soft reset like the rest of the block)
     - 

Lane registers
--------------

Lane *l* has 16 words at ``0x40 + 16 l``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - contents
   * - 0
     - ``ACCEPTED``
     - samples accepted
   * - 1
     - ``DROPPED``
     - samples dropped (the lane could not take them)
   * - 2
     - ``FIRST_STAMP``
     - ``CYCLE`` at the first accepted sample since the counters were cleared
   * - 3
     - ``LAST_STAMP``
     - ``CYCLE`` at the last accepted sample
   * - 4
     - ``SYNCS``
     - sync words or access addresses found
   * - 5
     - ``PACKETS``
     - packets written to the buffer
   * - 6
     - ``CRC_FAILS``
     - packets ended as CRC failures: a failed CRC (stored and flagged), an unknown type or a LENGTH above the type's most (not stored), and failures of packets dropped for a full buffer
   * - 7
     - ``HEC_FAILS``
     - Classic headers whose HEC failed (not written)
   * - 8
     - ``BUF_DROPS``
     - packets dropped because both buffer halves were full, counted at the packet's end
   * - 9
     - ``ABORTS``
     - packets cut by a slot swap (a lane disabled in mid-packet also cuts it, without counting)
   * - 10, 11
     - ``DESC[h]``
     - descriptor of buffer half h: [31] full, [30] CRC good, [28:24] link, [23:21] mode, [20:14] channel, [13:10] type, [9:0] payload bytes
   * - 12, 13
     - ``HDR[h]``
     - header of half h: [15:0] Classic payload header or LE PDU header, [18:16] LT_ADDR, [19] FLOW, [20] ARQN, [21] SEQN (Classic)
   * - 14
     - ``RELEASE``
     - write [0] to free half 0, [1] to free half 1
   * - 15
     - ``LANE_STATE``
     - read only: [4:0] link, [7:5] mode, [14:8] channel, [15] held, [16] in packet

The counters are 32 bits and wrap, as do ``UNDERRUNS`` and ``SKIPS``.

Memories
========

No reset clears the memories, so their contents are undefined after power-up. A soft reset leaves every word as it was, except the words of a statistics update, rebuild, commit copy or channel selection that it cuts, which are undefined until the host writes them. BIST leaves all seven cleared, and otherwise the host writes every word it relies on (contexts, hop maps and the statistics of the links in use) before it enables the schedule.

Link contexts
-------------

Two words per link, link *k* at words 2 *k* and 2 *k* + 1.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - owner
   * - 0
     - [63:61]
     - mode: 0 off, 1 LE 1M, 2 LE 2M, 3 BR, 4 EDR 2 Mb/s, 5 EDR 3 Mb/s (6, 7 act as off)
     - host
   * - 0
     - [60:37]
     - CRC init (LE, 24 bits); Classic uses [44:37] as the UAP
     - host
   * - 0
     - [36:20]
     - kept as written
     - host
   * - 0
     - [19:16]
     - timing phase, 0 to 11
     - loop state
   * - 0
     - [15:0]
     - frequency integrator, two's complement
     - loop state
   * - 1
     - [63:0]
     - Classic sync word, or LE access address in [31:0]
     - host

At each swap the context manager writes back only the loop-state bits [19:0] of word 0, through the macro's bit mask, so host fields are never overwritten. A host write of word 0 of a link that is loaded in a lane also cancels that link's next save, so the written loop state is the one restored next.

Hop maps
--------

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - [63:0]
     - channel map, bit c for channel c (1 = used)
   * - 1
     - [14:0]
     - channel map, channels 64 to 78
   * - 1
     - [21:15]
     - last unmapped channel (selection state)
   * - 1
     - [26:22]
     - hop increment, 5 to 16
   * - 1
     - [27]
     - LE link (37 data channels, else 79)
   * - 1
     - [37:28]
     - Classic clock offset in slots

Channel statistics and staging words
------------------------------------

Link *k* owns words 16 *k* to 16 *k* + 15. Words 0 to 9 hold one byte per channel, channel c in byte c mod 8 of word c / 8: bits [7:4] count CRC and HEC failures and bits [3:0] count slots with no sync found, both saturating at 15. Words 10 and 11 stage a rebuilt map in the layout of hop-map words 0 and 1 (map bits only, other bits 0). Word 12 bits [15:0] hold the instant of a pending commit (a host write there moves the instant), and words 13 to 15 are unused.

Packet buffers
--------------

Each lane's buffer has two halves of 256 words: half 0 at words 0 to 255 and half 1 at 256 to 511. A packet's payload (without payload header and CRC) is stored from the half's first word, four bytes a word, the first received byte in bits [7:0]. Bytes of the last word beyond the payload read 0, whatever the lane received before. For example, a 1-byte payload 0x5A reads back as ``0x0000005A``.

Slots and schedule
==================

When ``CTRL.sched_enable`` is set the slot timer runs. Each slot lasts ``SLOT_LEN`` cycles, and ``SLOT_NUMBER`` increments at each boundary, wrapping from 0xFFFF to 0. ``RETUNE_LEAD`` cycles before a boundary (the fetch point) the scheduler fetches entry ``(SLOT_NUMBER + 1) mod SCHED_LEN``, with ``SLOT_NUMBER + 1`` taken in 16 bits. Slot *n* thus uses entry *n* mod ``SCHED_LEN`` across the wrap too. For example, with ``SCHED_LEN`` 3 the fetches in slots 0xFFFC to 0xFFFF take entries 1, 2, 0 and 0, and those in slots 0, 1 and 2 take entries 1, 2 and 0. At the fetch point:

1. If the entry is not ready, the next slot is an underrun: every radio goes idle, ``UNDERRUNS`` counts it and ``IRQ_STATUS`` bit 10 is set. Otherwise the entry is consumed, and its ready bit is cleared unless ``CTRL.sched_repeat`` is set.
2. Each lane's hold decision for the next slot is latched now: a lane that is inside a packet (sync found, packet not ended) is held. A held lane's radio entry is skipped and counted in ``SKIPS``, no control frame is sent for it, and its lane keeps its link at the boundary.
3. The channel-quality unit first applies every committed hop map whose instant is the next slot, whether or not its link is in the entry. It then selects the next channel and whitening seed for each radio with a valid entry and a free lane.
4. The radio controller sends one control frame per radio that is not held, radio 0 first.

At the boundary the context manager saves the loop state of every free lane that had a link, then restores the next link of every free lane with a valid entry; a free lane with no valid entry goes idle. A packet that is still being received in a free lane at the boundary is cut and counted in ``ABORTS``. A schedule entry written in the same cycle as its fetch is fetched as it was before the write.

``RETUNE_LEAD`` must be at least 2,000 cycles. From the fetch point the channel-quality unit needs up to about 1,150 cycles for the commits and the four selections, and the four control frames end up to about 1,860 cycles after the fetch point, before the radios' own settling time. The registers do not check the value, and a smaller one has this outcome. Below about 1,860 cycles a radio's control frame can be sent after the boundary, so the radio is still on its old channel at the start of the slot. Below about 1,150 cycles the swap can also come before a radio's selection has ended. That radio's lane then restores a channel and whitening seed selected for an earlier slot, and which earlier slot is free, so its packets in the new slot fail their CRC and its statistics are counted against that channel. The fetched entry and the links take effect at the boundary in either case. The shared units' own bench shows both at 500 cycles (test ``short_lead``); the top-level bench always runs at 2,000 cycles or more.

A lane searches for its link's sync word or access address for the whole slot, and again after a packet has ended. A slot in which a lane with a link found no sync counts one interference on that link and channel. A link of mode off (0, 6 or 7) finds nothing, so each of its slots counts as one without a sync.

Radio control frames
--------------------

A frame is 16 bits, most significant first: [15:14] radio, [13] receive on, [12] LE channel numbering, [11:5] channel, [4:0] zero. ``rctl_le`` is high for the frame's 16 bits. ``rctl_data`` and ``rctl_le`` change at the falling edge of ``rctl_clk``, and the radios sample them at its rising edge. Frames are separated by at least two ``rctl_clk`` periods with ``rctl_le`` low. A radio whose next entry is not valid gets a frame with receive off.

Channel selection
-----------------

For a link with *N* channels (79, or 37 for an LE link) and *U* used channels in its map, the next channel is found from the selection state: the unmapped channel is (last unmapped + hop increment) mod *N*, and it is stored back as the new last unmapped channel. If the map marks it used, it is the channel. Otherwise the channel is entry (unmapped mod *U*) of the list of used channels in ascending order. A map with no used channel gives the unmapped channel. This is the LE channel selection algorithm 1, applied to Classic links as well in place of the Classic hop kernel.

Whitening seeds
---------------

The whitening register is 7 bits, ``w[6:0]``. For each data bit in air order, the whitened bit is the data bit XOR ``w[6]``, and then ``w`` becomes ``{w[5:0], w[6]}`` with bit 4 also XORed with the old ``w[6]`` (polynomial x^7 + x^4 + 1). The seed is ``{1, channel[5:0]}`` for LE and ``{1, c[5:0]}`` for Classic, where c is the next slot's number plus the link's clock offset. The channel-quality unit computes the seed at the fetch point and hands it to the lane with the swap.

Hop-map rebuild, lock and commit
--------------------------------

After each statistics update, a link whose updated channel reaches either threshold of ``CQ_THRESH`` is queued for a rebuild, as is a link written to ``REBUILD_REQ``. A rebuild marks a channel used when both its counts are below their thresholds. If fewer than 20 channels (2 for an LE link) would be used, the staging words are not written and ``REBUILD_FAILED`` is set. Otherwise the map is written to the staging words and ``REBUILD_READY`` is set with ``IRQ_STATUS`` bit 8.

A locked link's staging words are never rewritten, and a rebuild queued for it waits until its lock is released. The host locks a link (``HOP_LOCK``) before it reads the staging words, negotiates the map with the peer, and writes ``HOP_COMMIT`` with the agreed instant. At the fetch point for the instant's slot the staging map is copied into the link's hop-map words 0 and 1 (map bits only, the selection state is kept), and the lock, ``REBUILD_READY`` and ``COMMIT_PENDING`` bits of the link are cleared. From the fetch point to the next slot's channels the channel-quality unit needs at most about 1,150 cycles and the four control frames at most about 1,860 cycles, which is why ``RETUNE_LEAD`` is at least 2,000. A rebuild is queued when a count goes from below its threshold to at or above it. A commit of a link that is not locked is refused and sets ``STATUS.commit_refused``. ``HOP_CANCEL`` releases the lock and drops a pending commit.

Air formats
===========

The radios deliver 12 complex samples per symbol at 1 Msym/s (LE 1M, BR and EDR) and 6 at 2 Msym/s (LE 2M). GFSK symbols are decided from the frequency, DPSK symbols from the phase change over one symbol. Bits are sent least significant first within each field unless this page says otherwise.

LE 1M and LE 2M
---------------

Preamble (8 bits at 1M, 16 at 2M, alternating), access address (32 bits), PDU header (16 bits: type in [3:0], length in [15:8]), payload (length bytes, 0 to 255), CRC (24 bits). The CRC register ``c[23:0]`` starts at the link's CRC init; for each PDU bit d in air order, f = d XOR ``c[23]``, ``c`` shifts left by one and is XORed with ``0x00065B`` when f is 1. The CRC is sent ``c[23]`` first. The PDU and CRC are whitened with the channel's seed.

BR and EDR (Classic)
--------------------

Access code: preamble (4 bits), sync word (64 bits, bit 0 first), trailer (4 bits). Then the header: LT_ADDR (3), TYPE (4), FLOW, ARQN, SEQN and HEC (8), 18 bits, whitened from the slot's seed and then sent three times each (rate 1/3). The HEC register ``h[7:0]`` starts at the UAP and takes the ten header bits with polynomial ``0xA7`` in the same way as the CRC; it is sent ``h[7]`` first.

.. list-table::
   :header-rows: 1

   * - TYPE
     - BR link (mode 3)
     - EDR link (modes 4, 5)
     - slots
     - payload header
     - most bytes
   * - 0x3
     - DM1
     - DM1
     - 1
     - 1 byte
     - 17
   * - 0x4
     - DH1
     - 2-DH1
     - 1
     - 1 (BR), 2 (EDR) bytes
     - 27, 54
   * - 0x8
     - 
     - 3-DH1
     - 1
     - 2 bytes
     - 83
   * - 0xA
     - DM3
     - 2-DH3
     - 3
     - 2 bytes
     - 121, 367
   * - 0xB
     - DH3
     - 3-DH3
     - 3
     - 2 bytes
     - 183, 552
   * - 0xE
     - DM5
     - 2-DH5
     - 5
     - 2 bytes
     - 224, 679
   * - 0xF
     - DH5
     - 3-DH5
     - 5
     - 2 bytes
     - 339, 1021

A 1-byte payload header holds L_CH [1:0], FLOW [2] and LENGTH [7:3]; a 2-byte one L_CH [1:0], FLOW [2] and LENGTH [12:3]. The CRC-16 (polynomial ``0x1021``, register starting at ``{UAP, 0x00}``) covers payload header and payload and is sent ``c[15]`` first. Whitening runs on from the header through payload header, payload and CRC. Other TYPE codes, and a LENGTH above the type's most, end the packet as a CRC failure with nothing stored.

DM packets carry payload header, payload and CRC in the (15,10) code: after whitening, each ten bits are followed by five parity bits, from a register ``p[4:0]`` that starts at 0 and takes each of the ten bits with polynomial ``0x15`` in the same way as the CRC, sent ``p[4]`` first. The last block is padded with zeros to ten bits. The receiver corrects one error per block.

EDR packets (types other than 0x3 on an EDR link) switch after the header to DPSK: a guard of five symbol periods, a reference symbol and ten synchronization symbols, whose phase changes alternate +3 pi/4 and -3 pi/4, then payload header, payload and CRC as DPSK symbols, then two trailer symbols. The packet type sets the modulation on either EDR mode: 2-DH types use pi/4-DQPSK, two bits per symbol, and 3-DH types 8DPSK, three bits per symbol, mapped to the phase change as follows (first bit in air order on the left):

.. list-table::
   :header-rows: 1

   * - pi/4-DQPSK bits
     - phase change
     - 8DPSK bits
     - phase change
   * - 00
     - +pi/4
     - 000
     - 0
   * - 01
     - +3 pi/4
     - 001
     - +pi/4
   * - 11
     - -3 pi/4
     - 011
     - +pi/2
   * - 10
     - -pi/4
     - 010
     - +3 pi/4
   * - 
     - 
     - 110
     - pi
   * - 
     - 
     - 111
     - -3 pi/4
   * - 
     - 
     - 101
     - -pi/2
   * - 
     - 
     - 100
     - -pi/4

Signals received
----------------

The lanes decode GFSK with modulation index 0.28 to 0.35 (BR) and 0.45 to 0.55 (LE) and BT 0.5, and DPSK whose phase at each symbol centre is the ideal one, at amplitudes of 12 to 31 codes (for DPSK, the amplitude at the symbol centres), with a carrier offset of up to +-75 kHz, a symbol-rate offset of up to +-50 ppm, and noise 20 dB or more below the signal. Between two centres the DPSK signal may follow any of three paths:

- its phase runs straight from one centre's phase to the next;
- its phase holds each centre's phase for between a third and 0.4 of a symbol on either side of the centre and runs straight in between;
- its I and Q run straight from one centre's ideal point to the next, so that the amplitude dips between centres and a step of pi passes through zero.

On the first two paths a step of pi may turn either way.

With the reset values of ``SYNC_LE`` and ``SYNC_CLASSIC``, a sync word or access address is found with up to four (Classic) or two (LE) bit errors, provided that no more than five (Classic) or four (LE) further symbols of it read a phase change of less than one step (11.25 or 22.5 degrees) once the offset is removed.

Packets in the buffer
=====================

When a lane finds its link's sync word or access address it takes a free buffer half, lower half first. If both halves are full the packet is received but not stored, ``BUF_DROPS`` counts it and ``IRQ_STATUS`` bit 4 + lane is set. At the end of a stored packet the half's ``DESC`` and ``HDR`` are written, ``DESC.full`` is set and ``IRQ_STATUS`` bit lane is set. A Classic packet whose HEC fails stores nothing. How long after its last bit on air a payload word is written is free, so the host reads a half only after the packet-ready event of its packet, by which every payload word has been written. The host then reads the payload and frees the half through ``RELEASE``.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - packet buffer
     - lane write and host read in one cycle
     - the lane writes first; the host read is done in the next cycle and sees the written word
   * - packet buffer
     - lane write and host write
     - the lane writes first, the host write follows; a host write into a half that the lane is filling is overwritten or not, the order is free
   * - link contexts
     - swap and host access
     - the host access waits until the swap is done (at most 22 cycles)
   * - link contexts
     - host write of word 0 of a loaded link
     - taken at once; that link's next save is cancelled
   * - channel statistics
     - statistics update and host read or write of the same word
     - an update in progress completes first; the host read sees the updated word, and a host write lands after it
   * - staging words
     - rebuild and host read
     - no rebuild writes a locked link's staging words
   * - hop maps
     - host write of word 1 while that link's next channel is selected
     - the selection may overwrite the last unmapped channel [21:15]; the other fields keep the host's value
   * - schedule
     - host write and the fetch of that entry in one cycle
     - the fetch sees the entry as it was
   * - every memory
     - BIST and host access
     - host accesses are refused until the cycle after BIST ends
   * - packet buffer
     - lane write and BIST
     - a write that reaches the buffer before the cycle in which BIST ends is dropped, so the word reads 0 afterwards. From that cycle on writes are stored (`BIST beside lane traffic`_)
   * - channel statistics, staging words
     - statistics update or rebuild and BIST
     - that link's counts, staging words, ``REBUILD_READY`` and ``REBUILD_FAILED`` bits are undefined
   * - channel statistics
     - ``HOP_COMMIT`` and BIST
     - the commit is taken and ``COMMIT_PENDING`` is set, but its instant reaches word 12 only if that write comes after the cycle in which BIST ends. Otherwise word 12 reads 0 until the host writes it again. In test mode the write comes five cycles after the ``clk`` edge that takes the commit's 32nd bit
   * - link contexts, hop maps
     - swap or channel selection and BIST
     - the links, channels and seeds given to the lanes and radios are undefined until the host rewrites both memories
   * - ``SYNC_LE``, ``SYNC_CLASSIC``
     - host write and a lane's comparison in one cycle
     - the comparison uses the old or the new pair, the order is free; it never mixes the two
   * - ``STATUS``, ``IRQ_STATUS``, ``REBUILD_READY``, ``REBUILD_FAILED``
     - an event and a W1C of the same bit in one cycle
     - the event wins and the bit stays set
   * - lane counters
     - ``CTRL.clear_counters`` and a counter event in one cycle
     - the clear wins, and the event is not counted
   * - buffer half
     - ``RELEASE`` of the half in the cycle of its descriptor write
     - the half stays full

Memory BIST
===========

BIST runs March C- on all seven memories at once and leaves every memory cleared. It starts on a rising edge of ``bist_start`` while ``test_mode`` is high, or on a write of ``BIST_CTRL.start`` while ``CTRL.soft_reset`` is set. Any other start, including one while BIST runs, is refused and counted in ``BIST_STATUS``. A start clears ``bist_done`` (pin and ``STATUS``) and the fail flags. At the end ``bist_done`` and ``IRQ_STATUS`` bit 11 rise, and ``BIST_STATUS`` holds the result. From the pin, ``bist_done`` rises 5,130 cycles after the first rising edge of ``clk`` at which ``bist_start`` is high. The pin passes a two-stage synchronizer, so this can be one cycle more when it changes close to an edge. BIST ends in the cycle at whose end ``bist_done`` rises. Host memory accesses are refused from the start up to and including that cycle (`Refused accesses`_). While BIST runs, a memory's fail flag is set as soon as a read of that memory differs from the expected data, and it holds until the next start or ``rst_n``, so in test mode ``host_irq`` can rise before ``bist_done``. BIST writes zero into every word, and a faulty cell may keep another value.

BIST beside lane traffic
------------------------

A start over SPI needs ``CTRL.soft_reset``, which holds the lanes and slot units, so in operation only a start from the pin can meet lane traffic. In test mode the soft reset does not hold them (see `Test mode`_), and a start over SPI meets traffic in the same way.

BIST stops nothing outside the memories. The lanes take a sample every ten cycles, find syncs and end packets, and the slot timer, the schedule and the radio control bus carry on. Every register works as in operation: the lane counters, ``DESC``, ``HDR`` and ``LANE_STATE`` change, packet-ready and packet-dropped events set their ``IRQ_STATUS`` bits, and ``STATUS`` and ``BIST_STATUS`` show the run. Only the memories differ:

.. list-table::
   :header-rows: 1

   * - contents
     - after the run
   * - payload words stored before the run, and words that reach the buffer from the start up to the cycle before the one in which BIST ends
     - 0, because the write is dropped and BIST leaves zeros
   * - payload words that reach the buffer in the cycle in which BIST ends or later
     - stored as usual
   * - link contexts, hop maps, statistics and staging words
     - 0
   * - counts and staging words of a link whose statistics update or rebuild meets the run, and its ``REBUILD_READY`` and ``REBUILD_FAILED`` bits
     - undefined
   * - links, channels and whitening seeds that a swap or fetch point during the run hands to the lanes and radios
     - undefined until the host rewrites contexts and hop maps

A packet keeps its descriptor, so nothing in ``DESC`` shows that BIST cleared its payload. For example, take a 24-byte LE 2M packet whose fourth payload word reaches the buffer in the cycle before the one in which BIST ends. Words 0 to 3 read 0 and words 4 and 5 hold the payload, while ``DESC`` reports 24 bytes with a good CRC and the packet-ready event is set as usual. The host therefore discards every packet that was stored or being received when BIST ended. A packet whose sync comes during the run is stored whole when its first payload word is written after the end.

To keep swaps and channel selection defined, the host clears ``CTRL.sched_enable`` before a start from the pin, or starts BIST after a slot boundary and stops the schedule before the next fetch point. After the run it rewrites contexts, hop maps and the statistics of the links in use before the schedule runs again, as after power-up. A lane keeps the link that it holds, so it can go on receiving that link's packets in the meantime.

Test mode
---------

``test_mode`` high with ``scan_en`` low allows BIST from the pin, and it changes the chip in three more ways:

- ``host_irq`` shows the BIST fail flag (``STATUS.bist_fail``), which a start clears. ``IRQ_STATUS`` keeps collecting events, so ``host_irq`` shows them again once ``test_mode`` is low.
- The reset synchronizer and the soft reset are bypassed, and ``rst_n`` resets the core and the datapath directly. The lanes and slot units therefore run even while ``CTRL.soft_reset`` is set, although the SPI target still refuses their addresses with ``0xBAD00001``. Lowering ``test_mode`` with ``CTRL.soft_reset`` set puts them back in reset at once.
- The SPI registers run on ``clk`` and ``spi_sck`` is not used. A transfer is then taken one bit per ``clk`` cycle, with ``spi_mosi`` sampled at the rising edge and ``spi_miso`` changing at the falling edge. At that rate reads of host and lane registers, and refused memory accesses, are answered in time. A memory read that is carried out is not, and it shifts out an earlier response in place of the word, so memories are read with ``test_mode`` low.

``test_mode`` switches the SPI clock and both reset paths through muxes, so it changes only while ``clk`` is stopped and ``spi_cs_n`` is high. Note that ``spi_cs_n`` must also stay high in test mode unless transfers are clocked as above, because a transfer clocked by ``spi_sck`` would have its bits taken at the ``clk`` rate and could write any register.

Throughput and its figures
==========================

Each lane accepts one complex sample every ten cycles with no stall across slot boundaries, so ``(LAST_STAMP - FIRST_STAMP) / (ACCEPTED - 1)`` is exactly 10 and ``DROPPED`` stays 0 in operation. The workload test prints these as ``FIGURE cycles_per_sample`` (worst lane) and ``FIGURE samples_dropped`` (sum over lanes).

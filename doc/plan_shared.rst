Shared units
============

Four units sit between the lanes and move every radio from one link to the next at each slot boundary. The slot scheduler (``slot_scheduler``) keeps the slot timer and the host's schedule. At the fetch point it hands the next entry to the channel-quality unit (``channel_quality``), which picks each radio's next channel and whitening seed. The radio controller (``radio_ctrl``) then sends the radios their frames. At the boundary the context manager (``context_manager``) saves the free lanes' loop state and restores the next links. Everything runs on ``clk``. The scheduler, context manager and channel-quality unit are reset by the datapath reset, so a soft reset clears them together. The radio controller is reset by the chip reset alone (see `Radio frames`_).

Slot timing
-----------

The scheduler counts down the cycles left in the slot. ``slot_strobe`` is asserted in the last cycle of a slot, and ``SLOT_NUMBER`` moves on at the edge that ends it. ``fetch`` is asserted exactly ``RETUNE_LEAD`` cycles before ``slot_strobe``. In the cycle before ``fetch`` the scheduler reads entry ``(SLOT_NUMBER + 1) mod SCHED_LEN``, with the sum taken in 16 bits, consumes its ready bit and latches ``lane_in_packet`` as ``held``, so ``next_valid``, ``next_link`` and ``held`` are valid with ``fetch`` and stay until the next fetch. With the default settings a slot looks like this (cycles counted from the start of the slot):

.. code-block:: text

   cycle  0           15              68,999         ~70,150           ~70,860          74,999
          |-----------|-----------------|---------------|-----------------|----------------|
          swap        host access to    fetch           sel_done          last frame       slot_strobe
          (restores   the contexts                      (worst case)      sampled (worst)
          until 14)   free again

The swap is started by the strobe in the last cycle of the slot before, so its last restore in cycle 14 comes 15 cycles after the strobe.

From ``fetch`` the channel-quality unit needs at most about 1,150 cycles to ``sel_done`` (commits and four selections, see below), and the radio controller at most 706 cycles more until the radios have sampled the last bit of the fourth frame. ``RETUNE_LEAD`` must therefore be at least 1,860 cycles plus the radios' own tuning time, and the interface specification (Slots and schedule) sets 2,000 cycles as its least value and states what a smaller one does, since the registers do not refuse it. The default of 6,000 leaves about 4,140 cycles (34 us) for the radios to settle. The worst case was measured as 1,087 cycles to ``sel_done`` and 1,790 cycles to the last frame (run ``tests/unit/shared/run.sh``, test ``worst``: 32 commits due at one instant and four remaps that end on channel 78).

The timer takes ``SLOT_LEN`` and ``RETUNE_LEAD`` at each boundary and whenever ``sched_enable`` is low, so a write while the timer runs acts from the next slot. Some values are clamped to keep the hardware safe:

.. list-table::
   :header-rows: 1

   * - setting
     - treatment
   * - ``SLOT_LEN`` below 4,000
     - acts as 4,000
   * - ``RETUNE_LEAD`` above ``SLOT_LEN`` - 33
     - acts as ``SLOT_LEN`` - 33, so the fetch comes 33 or more cycles into a slot and never meets a running swap
   * - ``SCHED_LEN`` of 0, or above 16
     - acts as 1, or as 16
   * - ``SLOT_NUMBER`` or ``SCHED_LEN`` written
     - the entry index (``SLOT_NUMBER mod SCHED_LEN``) is recomputed bit by bit in 18 cycles. A fetch in between uses the old index and length

Clearing ``sched_enable`` stops the timer and restarts the slot when it is set again. If that happens between a fetch and its boundary, the fetched entry has been consumed but is never used. ``UNDERRUNS`` and ``SKIPS`` wrap. ``SKIPS`` counts a radio when its lane is held and the fetched entry is ready and valid for that radio. In an underrun a held lane still keeps its link, and only the free lanes go idle. A host write to the entry that is fetched in the same cycle does not change the fetch, and the written entry stays ready.

We keep the entry index as a register that steps at each boundary rather than divide at every fetch, because a 16-bit remainder by a variable length is too deep for one cycle. Stepping alone goes wrong at the wrap of ``SLOT_NUMBER``, because 65,536 is a multiple of ``SCHED_LEN`` only for lengths 1, 2, 4, 8 and 16. The fetch in slot 0xFFFF therefore takes entry 0, and the index becomes 0 at that boundary. The extra term is a 16-bit compare of ``SLOT_NUMBER`` with 0xFFFF beside the existing compare of the stepped index with the length, so the fetch path gets no deeper.

Context swap
------------

The swap runs on a fixed schedule through the single port of ``u_context``. Cycle 0 is the ``slot_strobe`` cycle. The manager's port registers drive the macro, so an access shown in cycle c is taken at the edge that ends it, and read data is in the wrapper's output register in cycle c + 2.

.. list-table::
   :header-rows: 1

   * - cycles
     - access
     - notes
   * - 1 to 4
     - save of lane 0 to 3
     - bits [19:0] of word 0 through the bit mask, only for a free lane with a link and no cancelled save
   * - 5 to 12
     - read of word 0 and word 1 of each lane's next link, lane 0 first
     - only for a free lane with a valid entry
   * - 9, 11, 13, 15
     - ``restore`` of lane 0 to 3
     - with ``restore_link``, both words, channel and seed on the shared buses
   * - 16
     - host access may start
     - ``swap_busy`` is high in cycles 1 to 15

The last restore comes 15 cycles after ``slot_strobe``, against the 22-cycle bound, and the move test measured exactly that. Since all saves come before the first read, a link that moves from one radio to another is restored with the state it was saved with at the same boundary. A free lane without a valid entry gets ``go_idle`` in its restore cycle. An assertion in the manager checks at every swap that each free lane gets its ``restore`` or ``go_idle`` within 22 cycles of ``slot_strobe``, and that no strobe comes while a swap is owed.

A host access to the context memory is taken only when no swap runs and no strobe is present. A read is answered two cycles after it is taken, and a host access waits at most 17 cycles for a swap, so a read still finishes well inside the SPI dummy byte. A host write of word 0 of a link that sits in a lane sets that lane's cancel bit. The bit is used up at the lane's next free boundary, where the save is skipped, so the restore (to any lane) brings back the host's loop state. The cancel compares the host's link with ``lane_link``, so the lanes must show a restored link in the cycle after their ``restore`` pulse.

Channel quality
---------------

One sequencer does all work on ``u_stats`` and ``u_hopmap``. It takes one job at a time, with the fetch job first, then a statistics event from the lowest lane, then the lowest queued rebuild whose link is not locked. Host accesses to either memory take the port in any cycle, and the sequencer waits one cycle for them, except between the read and the write of a statistics update. Host reads are answered two cycles after they are taken.

.. list-table::
   :header-rows: 1

   * - job
     - steps
     - cycles
   * - statistics update
     - read the word with the channel's byte, add one to each count asked for (saturating at 15), write the byte back through the bit mask; a count that goes from below its threshold to or above it queues a rebuild
     - 5
   * - rebuild
     - read hop-map word 1 for the LE flag, read statistics words 0 to 9, count the channels with both counts below their thresholds, then write staging words 10 and 11, or set ``REBUILD_FAILED`` below 20 used channels (2 for LE)
     - 37
   * - commit scan
     - for each link with a pending commit, read its instant from statistics word 12, and if it equals ``next_slot_number`` copy staging words 10 and 11 into hop-map word 0 and the map bits [14:0] of word 1, then clear the lock, ``REBUILD_READY`` and ``COMMIT_PENDING`` bits
     - 1 a link, 4 a pending one, 12 a due one
   * - selection
     - read both hop-map words, form the unmapped channel, count the used channels, take the remainder by the count bit by bit and find the used channel with that rank; write the new last unmapped channel back through the bit mask on [21:15]
     - 179 at most a radio

The fetch job does the commit scan and then the selection of radio 0 to 3, so a commit due at the next slot is in place before the channel is picked. Its worst case is 2 + 32 x 12 + 4 x 179 + 1 = 1,103 cycles, plus up to 37 cycles for a rebuild that was running at the fetch and a few cycles lost to host accesses, which gives the 1,150 cycles above. A radio that is held keeps its last channel and seed, and a free radio without a valid entry gets channel 0 with the LE flag clear. The seed is ``{1, channel[5:0]}`` for an LE link and ``{1, (next_slot_number + clock offset)[5:0]}`` for a Classic one.

A map with no used channel selects the unmapped channel itself. Statistics events with a channel above 78 are acknowledged and dropped, so they can never reach the staging words.

Lock and commit
~~~~~~~~~~~~~~~

A rebuild checks the lock once, just before it writes word 10. If the link is locked by then, the rebuild goes back into the queue and runs again after the commit or cancel, so a locked link's staging words are never rewritten. For example, the host locks link 7 after its first rebuild, a new threshold crossing asks for a second rebuild, and the host commits for slot 3. The second rebuild waits, the map from the first one is copied at the fetch point of slot 3, and the second rebuild then writes its map to the staging words with ``REBUILD_READY`` set again (commit test).

A ``HOP_COMMIT`` of a locked link writes its instant to statistics word 12 of the link and sets ``COMMIT_PENDING``, which takes the statistics port like a host write. We keep the instant in that unused word rather than in registers, because 32 instants in registers cost some 2,000 cells (synthesis estimate: 5,849 cells against 3,893). A host write of word 12 while a commit is pending moves the instant. A ``HOP_CANCEL`` that arrives while a due commit is being copied does not stop the copy.

Radio frames
------------

``sel_done`` starts the radio controller, which sends one frame for every radio that is not held, radio 0 first. ``rctl_data`` and ``rctl_le`` are registers that change only at the edge that ends an ``rctl_fall`` cycle, which is the edge at which ``rctl_clk`` falls, and the radios sample them half a period later.

The radio controller runs on the chip reset, so a soft reset does not cut a frame at a ``clk`` edge inside an ``rctl_clk`` period. While the datapath is in reset the core gives it a start with no radio to send, which drops the frames that have not begun. The frame under way ends whole, with its two idle periods, and its bits were loaded before the channel-quality unit was reset. This keeps the launch at phase 5, which the control bus's output budget of 41.667 - 12 ns rests on, and ``rctl_launch_phase`` in ``clock_reset`` checks it through soft resets.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:14]
     - radio
   * - [13]
     - receive on (``next_valid``)
   * - [12]
     - LE channel numbering (``next_le``)
   * - [11:5]
     - channel
   * - [4:0]
     - zero

A frame takes 16 ``rctl_clk`` periods with ``rctl_le`` high, and two periods with ``rctl_le`` low follow it before the next frame. Four frames thus take 70 periods from the first falling edge after ``sel_done``. For example, radio 1 on Classic channel 30 gets ``0110 0011 1100 0000`` (0x63C0).

Ports between the units
-----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - timing
   * - ``fetch``
     - scheduler
     - channel quality
     - one cycle, ``RETUNE_LEAD`` cycles before ``slot_strobe``
   * - ``next_valid``, ``next_link``, ``held``, ``next_slot_number``
     - scheduler
     - channel quality, context manager, radio controller
     - valid with ``fetch`` until the next fetch
   * - ``sel_done``
     - channel quality
     - radio controller
     - one cycle
   * - ``next_channel``, ``next_seed``, ``next_le``
     - channel quality
     - context manager, radio controller
     - valid with ``sel_done`` until the next fetch job writes them
   * - ``slot_strobe``
     - scheduler
     - context manager, lanes
     - one cycle, the last of the slot
   * - ``restore``, ``go_idle`` and the restore buses
     - context manager
     - lanes
     - one cycle each, cycles 9 to 15 after ``slot_strobe``

Verification
------------

The unit testbench (``tests/unit/shared``) runs the four units together with behavioural lanes and memories that have the wrappers' read timing. ``run.sh`` lints each unit, builds the testbench in the simulator and runs each test with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - move
     - a link restored on radio 0 moves to radio 2, and lane 2 gets the loop state saved from lane 0 with the host fields kept; restores within 22 cycles; a host read at the strobe waits for the swap
   * - cancel
     - a host write of word 0 of a loaded link cancels its next save only
   * - held
     - a held lane keeps its link and state, is neither saved nor restored, gets no frame, and ``SKIPS`` counts it
   * - underrun
     - an entry that is not ready counts in ``UNDERRUNS``, sends receive-off frames and idles the free lanes, while a held lane keeps its link
   * - collide
     - a host write in the fetch cycle of the same entry: the fetch sees the old entry, and the new one stays ready
   * - remap
     - Classic and LE remapped channels against a reference of the selection, seeds, write-back of the selection state, the frames' bits, and the channel and seed at the swap
   * - stats
     - counts, saturation, threshold crossing, a rebuild, two lanes' events in one cycle, a host read that meets an update in progress, W1C
   * - commit
     - refused commit, lock, a second rebuild held back, commit at the instant with the new map used from that slot, cancel
   * - worst
     - 32 commits at one instant and four long remaps; prints the cycle counts quoted above
   * - short_lead
     - the same load with ``RETUNE_LEAD`` at 500 cycles: radio 3's lane is restored with its old channel, and the selection and the last frame end after the boundary (fails at 2,500 cycles)
   * - reset
     - reset inside a selection, outputs quiet, registers at their reset values, an access in the first cycle after the reset

Each check was seen to fail once on a wrong expectation (the remap test with channel 31 expected in place of 30), and the swap assertion was seen to fire when ``go_idle`` was forced low. Synthesis at the slow corner (an estimate without layout, the memories left out) meets 8.333 ns in all four units. It gives 3,293 cells for the scheduler, 1,271 for the context manager, 3,893 for the channel-quality unit and 117 for the radio controller. The scheduler's size is mostly its sixteen schedule entries.

Not yet covered: the units with the real SRAM wrappers and lanes, the top-level testbench's coverage and mutants, and a soft reset that lands in the middle of a swap with the lanes in reset as well.

Lane demodulation chain
=======================

The demodulation chain of a lane (``lane_demod``) turns the radio's 6-bit I and Q words into sync events and symbol decisions for the bit unit. It works on one complex sample every ten cycles and has seven parts, one module each:

.. list-table::
   :header-rows: 1

   * - module
     - work
   * - ``rx_capture``
     - registers I at ``i_capture`` and Q at ``q_capture`` and gives one ``sample_strobe`` per sample while ``enable`` is high
   * - ``nco_derotator``
     - NCO phase accumulator, quarter-wave sine table and the complex multiply by exp(-j phase)
   * - ``phase_extract``
     - CORDIC vectoring of the derotated sample to its phase and magnitude
   * - ``freq_loop``
     - phase step between samples (the frequency) and the frequency-offset loop that drives the NCO
   * - ``timing_loop``
     - sample index within the symbol and the timing phase, tracked on GFSK and on DPSK
   * - ``symbol_decide``
     - GFSK bits and pi/4-DQPSK and 8DPSK symbols, with the residual offset taken out
   * - ``access_correlator``
     - soft correlator for the Classic sync word and the LE access address, which also gives the symbol timing

The frequency loop
------------------

The loop is the chain's hardest path, because a sample's correction has to reach the NCO before the next sample's table lookup. We count cycles from the sample strobe (cycle 0, the cycle after Q has been registered). Every stage holds at most one adder or one small multiply, except the CORDIC, which runs two micro-rotations per cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - module
     - work
     - registered at its end
   * - 0
     - ``rx_capture``
     - strobe, I and Q held
     - 
   * - 1
     - ``nco_derotator``
     - table at ``nco_phase[19:12]``
     - cosine, sine (8 bits)
   * - 2
     - ``nco_derotator``
     - four 6 x 8 products
     - products (14 bits)
   * - 3
     - ``nco_derotator``
     - two sums
     - derotated I and Q
   * - 4 to 7
     - ``phase_extract``
     - fold to the right half plane, then micro-rotations 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - phase, magnitude
   * - 8
     - ``freq_loop``
     - phase step, gain select
     - frequency, correction
   * - 9
     - ``freq_loop``
     - integrator add and limit
     - integrator
   * - 10
     - ``nco_derotator``
     - phase accumulator add
     - ``nco_phase``
   * - 11 = 1
     - ``nco_derotator``
     - the next sample's lookup sees the corrected phase
     - 

The NCO accumulator and the integrator each update in one cycle. The fold in cycle 4 uses the ones' complement instead of a negation to keep a carry chain out of that cycle, which costs at most one LSB of the scaled input (under 0.2 degrees at 12 codes). An assertion in ``freq_loop`` checks on every sample that the NCO update comes no later than cycle 10 after its strobe and that no strobe arrives before the previous sample's update.

The loop is first order. While the lane searches, the integrator adds every phase step at a gain of 2^-8, which gives a time constant of 256 samples (21 symbols at 1 Msym/s). The GFSK modulation itself also moves the integrator: a run of five equal BR bits moves it by up to about a quarter of the deviation. Samples below about 6 codes (``present`` low) add nothing, so the integrator keeps its restored value over noise before a packet. Once a sync has been found, the lane tracks the packet and the integrator takes the offset that the GFSK decisions measure (the threshold below) instead, once per symbol, which is a gain of about 1/21 per symbol. The data pattern does not bias that measure, so the loop no longer follows the modulation. ``loop_hold`` freezes the integrator during DPSK payloads. A restore loads the integrator and the timing phase at the next sample strobe, and the first phase step after it counts as zero, because the previous phase belongs to the previous link.

The tracking state is set by ``sync_found`` and cleared by a restore or a rising ``search_en``. The bit unit therefore has to drop ``search_en`` from the sync until the packet ends, which it does.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - unit
   * - I, Q sample
     - 6, signed
     - code
   * - sine, cosine
     - 8, signed
     - 1/127
   * - derotated sample
     - 14, signed
     - code x 127
   * - CORDIC x, y
     - 13, signed
     - derotated sample / 4, x grows by 1.647
   * - phase
     - 12
     - 2^-12 turn (0.088 degrees)
   * - frequency (phase step)
     - 12, signed
     - 2^-12 turn per sample (2.93 kHz at 12 MS/s)
   * - integrator
     - 16, signed
     - 2^-20 turn per sample (11.44 Hz), limited to +-8191 (+-93.7 kHz)
   * - NCO phase
     - 20
     - 2^-20 turn
   * - symbol sum, threshold
     - 12 and 13, signed
     - 2^-12 turn per symbol
   * - soft value
     - 4, signed
     - 11.25 degrees per symbol (Classic), 22.5 degrees (LE)
   * - timing phase
     - 4
     - sample index (0 to 11, or 0 to 5 for LE 2M) of the sample that ends a symbol

As an example, a carrier offset of 75 kHz is 2.25 degrees per sample, 25.6 LSB of frequency and 6554 LSB of the integrator. The BR deviation at h = 0.32 is 4.8 degrees per sample, and a BR symbol sums to about 650 LSB (57 degrees). LE sums to 1024 LSB (90 degrees) at both rates.

Timing and decisions
--------------------

A sample index counts the samples modulo 12 (6 for LE 2M), and the timing phase names the index of the sample that ends a symbol. The centre is half a symbol later. The correlator sets the timing phase at the sync. The timing loop then sums an early-late error and moves the phase by one sample when the sum reaches 768, or 256 during the first 31 symbols after a sync, to pull in the up to 1.5 samples that the correlator leaves. The step is applied a quarter symbol after the boundary, so one symbol (and one centre interval) becomes 11 or 13 samples long, and no boundary or centre is doubled or lost.

* On GFSK, at every bit transition the phase change from three samples before the boundary to three samples after it (one for LE 2M) should be zero. Its sign, taken in the direction of the transition, says whether the boundary sample is early or late.
* On DPSK the decisions keep the centre to a sixteenth of a sample (see below) and ask the loop for a step whenever the centre sample is more than half a sample away from the true centre. The envelope gives no error here, because a transmitter may keep it flat.

A drift of 50 ppm moves the timing by one sample in about 1,700 symbols, so a 3-DH5 (2.9 ms) needs one or two steps, most of them in the 8DPSK payload.

GFSK decisions compare the phase change from one boundary to the next (the frequency summed over the symbol) with a threshold. The threshold is the midpoint of the running means of the ones and of the zeros (each a leaky mean with a factor 1/8, started at +-90 degrees for LE and +-53 degrees for BR at the sync), so it holds the offset that the loop has not removed yet and is not moved by runs of equal bits.

DPSK decisions need the phase at the true centre, where the specification puts the ideal phase, and the true centre lies up to half a sample from the centre sample. We assume only that the phase runs roughly straight on each side of a centre, with a kink at the centre. From the frequencies of the three samples before the centre sample and the four after it we take a curvature term, ``(2f(c+1) - f(c+3) - f(c+4) - 2f(c) + f(c-2) + f(c-3)) / 8``, which is zero on two straight lines and averages out the noise of the centre sample (its variance drops to 0.44 of one sample's). The fraction then moves the estimate along the slopes: ``theta = p(c) + curvature - fraction * (3 s_near + s_far) / 4``, where ``s_near`` is the slope on the side of the true centre where the centre sample lies. This is exact for a phase that is straight between centres at any fraction up to half a sample. The old 1, 2, 1 smoothing was off by a quarter of the slope change at the centre, up to 6.6 degrees on time and 11 degrees half a sample off, which 8DPSK cannot afford on top of the noise.

The fraction is measured at the boundary sample between two centres, six samples before the centre sample. When the phase path from one centre to the next is symmetric about the midpoint between them, it passes that midpoint at exactly half the step and runs straight there. The phase at the boundary sample less the mean of the two centre phases is then the slope times the offset, whatever the path does near the centres. For that phase we weight the samples before, at and after the boundary 1, 2, 1, which is exact on a straight stretch and has 3/8 of the noise power of one sample. The phase change from the sample before the boundary to the one after it gives twice the slope, and a divider turns the quotient into the offset in sixteenths of a sample, limited to one sample. The divider takes a cycle for the sign and then one quotient bit a cycle. Each half of the step is wrapped on its own, so a step of pi is measured in the direction it was taken.

As an example, a path held flat for a third of a symbol at each centre ramps over the middle four samples. A step of pi then rises 512 LSB a sample at the midpoint, and a boundary sample a quarter sample late sits 128 LSB past half the step. The change across the boundary is 1,024 LSB, so the quotient is 4/16 of a sample. The straight path gives the same quotient with a third of the slope. The measurement stays exact while the path is straight for a sample and a half either side of the midpoint.

Only steps of 3 pi/4 and pi are used, because smaller steps give too little slope against the noise. That is every EDR sync symbol and about three payload symbols in eight for 8DPSK and one in two for pi/4-DQPSK. A symbol in which the timing loop stepped between its boundary and its centre is not measured, because the two are then five or seven samples apart. Each measurement moves the fraction an eighth of the way, rounded to the nearest sixteenth. Beyond half a sample the fraction asks the timing loop for a step, and the step itself moves the fraction by a whole sample. A step that the fraction did not ask for, such as a GFSK step that is still pending when the DPSK part starts, leaves it alone. The decision comes four samples after the centre plus five cycles, and the fraction is updated seven cycles later, still well before the next step point.

Note that the centre estimate above assumes two straight lines that meet at the centre. A path held flat for a third of a symbol or more at each centre also works, because the samples around the centre then agree. Shorter holds do not. In the DPSK timing runs of release 1.5 a path held flat for one to three samples lost symbols even with no noise and no symbol-rate offset, and one held flat for a quarter of a symbol lost symbols at the weakest signal. The interface specification (Air formats, Signals received) therefore names three paths between centres: the phase running straight, the phase held for a third to 0.4 of a symbol at each centre, and I and Q running straight from one centre's ideal point to the next. The last is the unit testbench's default DPSK pulse, on which the centre estimate is close but not exact (Known weaknesses); its cases ``dqpsk_up``, ``dqpsk_down``, ``8dpsk_up`` and ``8dpsk_down`` (+-50 ppm, +-75 kHz, amplitudes 12 to 31, noise 20 dB below) pass under Verilator in the correlator repair runs of release 1.5 (run record 22, described below). Holds shorter than a third of a symbol are not named.

The change from one centre to the next, less the threshold (the residual offset over one symbol), is rounded to the nearest multiple of pi/4 and Gray coded, which gives the tables of the interface specification, section Air formats. 8DPSK uses all eight octants, pi/4-DQPSK the quadrants of the odd multiples. While the loop holds, the distance of each decision from its ideal point refines the threshold with a gain of 1/16, so a residual offset of the held integrator is followed through a long payload.

The access correlator
---------------------

Every 12/``CORR_PHASES`` samples the correlator takes the phase change over the last symbol, removes the offset and stores the result as a 4-bit soft value. The history keeps 64 symbols of these entries and shifts through a clock gate only when an entry arrives. At LE 2M a symbol is six samples, so it keeps ``CORR_PHASES``/2 entries per symbol at the same entry spacing.

The offset is removed with the same idea as in the GFSK threshold: a running mean (factor 1/8) of the positive and one of the negative symbol phase changes, whose midpoint is subtracted. This follows the loop during acquisition and is not moved by runs of equal bits. A step goes to a mean by its own sign and not by its side of the midpoint. Strong noise before a packet can leave a mean far outside the signal, and with a split at the midpoint that mean would then never be updated again. The sign is safe as long as the offset left over one symbol stays below the weakest bit, about 35 degrees for BR. The means hold over samples below about 6 codes.

After each entry the 64 (LE 32) entries one symbol apart that end with it are compared with the sync word, eight terms per cycle. Each term is judged on its soft value:

* A term agrees when its sign is that of the expected bit. The agreeing weight of a window is the sum of the magnitudes of its agreeing terms, and the score used for timing is the agreeing less the disagreeing weight.
* A term is faint when its soft value is 0 or -1, which is a phase change of less than one step either way (22.5 degrees for LE, 11.25 degrees for Classic). Because the soft value is taken with an arithmetic shift, 0 covers [0, 1) and -1 covers [-1, 0), so this band is symmetric about zero.
* A term is doubtful when it is faint, erased or of the other sign.
* A term is wrong when it is erased, or when it is of the other sign and not faint (LE) or of magnitude 2 or more (Classic).

A window matches when it has at most ``error_limit`` wrong terms, at most ``error_limit`` + 4 (LE) or ``error_limit`` + 5 (Classic) doubtful terms, and an agreeing weight of at least ``weight``. The limit and the weight come from the host registers ``SYNC_LE`` and ``SYNC_CLASSIC`` (interface specification, Host registers, Sync thresholds), and the allowance of 4 or 5 doubtful terms is fixed in the RTL.

.. list-table::
   :header-rows: 1

   * - 
     - wrong terms at most (reset value)
     - doubtful terms at most
     - agreeing weight at least (reset value)
   * - Classic (64 terms)
     - 4
     - 9
     - 96
   * - LE (32 terms)
     - 2
     - 6
     - 54

The doubtful count keeps windows off the symbol grid from matching. Half a symbol off the grid, every term that spans a bit transition reads close to zero, so a window there would be judged on its runs of equal bits alone if those terms counted neither as wrong nor as weight. An LE access address could then match 7 to 9 symbols early on the preamble and its own runs (two wrong signs and a weight of about 56 for ``0x4183075F``), and Classic payload whose neighbouring bits either agreed with the sync word or differed could match with four or fewer wrong signs and a weight over 96. As doubtful terms, they give a window half a symbol off one doubtful term per transition that it spans.

The allowance above the error limit is there because true windows have faint terms too. Isolated bits come out small, and while the offset removal is still settling on the first symbols of the word, a residual offset pushes the isolated bits of one sign towards zero. In the correlator repair runs of release 1.5 (run record 22) we replayed the soft values of 589 unit testbench packets at ``CORR_PHASES`` = 4, each with the maximum number of bit errors, against candidate rules. Counting faint terms as wrong with no allowance lost 120 of 458 LE packets and 66 of 131 Classic ones. With an allowance of 4 no LE packet was lost, and Classic needed 5 to lose nothing beyond one BR packet at h = 0.28 that the rule without a doubtful count misses too. For Classic a wrong sign needs magnitude 2, because isolated BR bits at h = 0.28 often read one step. Such a term of the other sign is still doubtful.

**What the thresholds guarantee.** Consider a signal without noise and with the offset removed, and a window whose entries lie a fraction p of a symbol after the symbol grid. Call A the grid window that starts p of a symbol earlier and B the one that starts 1 - p later, and let d(A) and d(B) be their bit errors against the word. A term whose two bits are equal reads that bit at full strength (at least 3.6 steps for LE at h = 0.45 and 4.5 steps for BR at h = 0.28), so it is doubtful exactly where that bit is wrong. A term across a transition is either faint, and doubtful, or takes the sign of the bit that covers more of it. For p below one half that is the bit of A, so the window has at least d(A) doubtful terms. For p above one half it has at least d(B). At exactly one half every transition term is faint, and the count is at least (d(A) + d(B))/2. A window at any sample phase therefore has at least as many doubtful terms as the bit errors of the grid window nearest to it, and on the grid itself its wrong terms are its bit errors. With the reset values a window on the grid matches only with at most 4 (Classic) or 2 (LE) bit errors, and a window at any other phase only if the nearest grid window has at most 9 (Classic) or 6 (LE) bit errors. As an example, a crafted Classic payload whose grid windows are all 12 or more bits from the sync word counts 24 to 40 doubtful terms half a symbol off and can never match.

On random data the grid windows set the rate. A grid window of random bits is within 4 of 64 bits with a probability of 3.7e-14 and within 2 of 32 bits with a probability of 1.2e-7, before the weight is applied, and a window half a symbol off has a term that is doubtful with a probability of 3/4. Classic false matches stay below 1e-9 per entry. The measured rates are given in the interface specification (Host registers, Sync thresholds).

A Classic or LE match can come up to half a symbol early, on a window next to the true one. The correlator keeps the best match (agreeing less disagreeing weight) over the following half symbol (one entry at LE 2M) and reports ``sync_found`` at the end of that window with the best entry's sample index and phase. The timing loop takes the index as its timing phase and the decisions take the phase as the last boundary, so the next ``sym_valid`` is the first symbol after the sync word or access address. The doubtful count makes the first match fall within half a symbol of the true one, so this short window is enough.

The history count (``filled``) holds the entries taken since the search last started. It is cleared by a restore and by every entry that arrives while the bit unit is not searching, and a window is judged only once all of its 64 (LE 32) symbols are new entries (``filled`` reaches 64, 32 or 16 times ``CORR_PHASES`` for Classic, LE 1M and LE 2M). A packet's own symbols therefore never complete a window when the search starts again at its end, and a lane can sync again only after 64 (Classic) or 32 (LE) symbols that arrived after the packet ended. A packet that follows closely is still found, because its whole sync word arrives after the search has started. From a restore until it is applied at the next sample strobe, the mode and sync word already belong to the new link while the NCO and the phases still belong to the old one. The correlator takes no entries then, and it drops an entry or a correlation in flight together with its ``busy`` flag.

A step taken while the sample was below the presence level is stored as an erasure (the soft value -8, so real values are limited to +-7). An erasure is wrong and doubtful and weighs nothing. The radios send zero words between packets, and without this the last symbols of an LE 2M packet followed by silence could match the access address on their own.

Correlator budget
~~~~~~~~~~~~~~~~~

An entry is taken in cycle 9 of its sample (E). The symbol step, the offset removal and the soft value take cycles E to E+2, the history shifts at the end of E+3, eight read cycles follow (four for LE), and the result is judged in E+13. Each read cycle counts the doubtful terms of its group with a tree of the same depth as the count of wrong terms beside it, and the judgement compares that total with the error limit plus 4 or 5 in parallel with the other two comparisons. The count adds 11 flip-flops per lane (a 4-bit group count and a 7-bit total), 44 for the chip.

.. list-table::
   :header-rows: 1

   * - 
     - ``CORR_PHASES`` = 4
     - ``CORR_PHASES`` = 6
   * - entry spacing
     - 3 samples, 30 cycles
     - 2 samples, 20 cycles
   * - entries per symbol at LE 2M
     - 2
     - 3
   * - history registers
     - 64 x 4 x 4 = 1,024
     - 64 x 6 x 4 = 1,536
   * - phase registers for the symbol step
     - 4 x 12
     - 6 x 12
   * - busy from entry to result
     - 14 cycles (LE 10)
     - 14 cycles (LE 10)
   * - free cycles before the next entry
     - 16
     - 6
   * - sync window after the first match
     - 2 entries (1 at LE 2M)
     - 3 entries (1 at LE 2M)
   * - least margin from ``sync_found`` to the next boundary
     - 46 cycles (20 at LE 2M)
     - 46 cycles (30 at LE 2M)

An assertion in ``access_correlator`` checks that no entry arrives while the previous correlation is busy, and such an entry would also raise ``sample_dropped``. The read side needs, for each of the eight terms, one 8-input selection by group (and a second, 4-input one for LE 2M) of 4 bits, and the same for the sync word bits. It also forms, for each of the eight terms, a faint flag (soft value 0 or -1) and a doubtful flag, and counts the doubtful flags.

Size
----

Synthesis to generic gates (``yosys`` with ``read_slang`` and ``synth``, with a behavioural clock gate) gives, for one ``lane_demod``:

.. list-table::
   :header-rows: 1

   * - ``CORR_PHASES``
     - generic cells
     - flip-flops
   * - 4
     - 9,460
     - 1,924
   * - 6
     - 9,974
     - 2,452

These are two-input gates before technology mapping, so they only compare the two settings. The history is 1,024 or 1,536 of the flip-flops.

The fixes after top-level integration (below) add to this. At ``CORR_PHASES`` = 4 the same synthesis gives 10,921 generic cells and 2,025 flip-flops, against 9,484 and 1,925 for the chain before the fixes in the same run. Almost all of it is the DPSK centre estimate in ``symbol_decide`` (2,875 cells against 1,059), of which the 6 by 15 bit multiplier of the fraction is about 520. That is about 5,700 generic cells more for the four lanes. The size at 6 has not been synthesized again. The correlator's doubtful count and the DPSK fraction measurement at the boundary add 11 and 32 flip-flops per lane to these figures, counted from the RTL and not synthesized.

Verification
------------

The unit testbench (``tests/unit/lane_demod``) holds its own GFSK and DPSK modulator, written from the interface specification, section Air formats. GFSK is a Gaussian pulse (BT 0.5) at h = 0.32 for BR and h = 0.5 for LE, or at the index that a case gives with ``+index``. DPSK interpolates I and Q linearly between symbol centres, so the phase is exact at each centre. Each run adds a carrier offset, a symbol-rate offset, noise 20 dB below the signal and 6-bit quantisation with clipping. It starts with 40 symbols of noise, then the preamble, the sync word or access address with 4 (Classic) or 2 (LE) bits inverted, and then 3,000 GFSK bits, or 20 GFSK bits, the guard, the reference, the 10 DPSK sync symbols and 1,000 DPSK symbols. The testbench plays the bit unit (``search_en``, ``decide_mode``, ``loop_hold``), restores a loop state first and checks it at the next strobe, and compares every decision after the sync. ``tests/unit/lane_demod/run.sh`` builds it at both correlator sizes with Verilator and runs the cases of ``cases.txt``. It reads the kit's cell models, because ``clock_gate`` holds a kit cell. Each run also prints the highest agreeing weight of the windows within the error limit that end within one symbol of the word's end (``word``) and of all other windows while the lane searches (``other windows``, -1 when there were none). These are margins only and are not checked.

.. list-table::
   :header-rows: 1

   * - case
     - offset, drift
     - amplitude
     - checked after sync
     - result at 4 and 6
   * - BR
     - +75 kHz, +50 ppm and -75 kHz, -50 ppm
     - 20, 12
     - 3,004 bits
     - no error
   * - LE 1M
     - +75 kHz, -50 ppm and -75 kHz, +50 ppm
     - 20, 31
     - 3,000 bits
     - no error
   * - LE 2M
     - +75 kHz, +50 ppm and -75 kHz, -50 ppm
     - 20, 12
     - 3,000 bits
     - no error
   * - pi/4-DQPSK
     - +75 kHz, +50 ppm and -75 kHz, -50 ppm
     - 20, 12
     - 24 bits, 1,010 symbols
     - no error
   * - 8DPSK
     - +75 kHz, -50 ppm and -75 kHz, +50 ppm
     - 20, 31
     - 24 bits, 1,010 symbols
     - no error
   * - six restores while searching, BR and LE 2M
     - -40 kHz, +20 ppm and +40 kHz, -20 ppm
     - 20
     - 504 and 500 bits
     - no error, no drop
   * - 8DPSK and pi/4-DQPSK with a flat envelope, at 0.3 to 0.7 sample offsets
     - +-60 to +-75 kHz, +-40 to +-50 ppm
     - 20, 12
     - 24 bits, 1,010 symbols
     - no error
   * - 8DPSK with a flat envelope, long
     - -75 kHz, +50 ppm
     - 31
     - 24 bits, 3,010 symbols
     - no error
   * - LE 1M and LE 2M ending in the access address's first half, then silence
     - +-30 kHz, +-10 ppm
     - 20
     - 200 bits, then 40 symbols of search
     - one sync
   * - LE 2M after a far restored offset, grid shifted half a symbol (``le2m_late``)
     - -35 kHz, +20 ppm, integrator restored at -92 kHz
     - 20
     - 40 bits
     - no error
   * - LE 1M and LE 2M at h = 0.45 and 0.55, grid shifted 1.5 to 6.5 samples
     - +-75 kHz, +-50 ppm
     - 12
     - 1,000 bits
     - no error
   * - ``le2m_late`` at h = 0.45
     - as ``le2m_late``
     - 20
     - 40 bits
     - no error
   * - LE 1M and LE 2M at h = 0.45 after an integrator restored at +75 kHz (``_far``)
     - -75 kHz, -50 ppm
     - 12
     - 100 bits
     - no error
   * - ``le2m_late`` at h = 0.55, with false windows of 50 at 4 and 51 at 6 (``le2m_late_h55``)
     - as ``le2m_late``
     - 20
     - 40 bits
     - no error
   * - ``le2m_late`` mirrored at h = 0.45 (``le2m_late_mirror``)
     - +35 kHz, -20 ppm, integrator restored at +92 kHz
     - 20
     - 40 bits
     - no error

The restores are 37 samples apart, so they meet every phase of the correlator's entries. The flat-envelope cases (``+pulse=1``) turn the phase linearly from one centre to the next at a constant amplitude, as the top-level testbench does, and ``+shift`` moves the symbol grid by a fraction of a sample. The held cases (``+pulse=2``) hold each centre's phase for ``+hold`` of a symbol (a third unless given) on either side of the centre and turn it linearly in between, at a constant amplitude, as ``dpsk_flat_centres`` of the top-level extra bench does. In the silence cases the radio sends exact zero words after the packet, and the packet's last 16 bits repeat the first half of the access address, so the silence would complete a match.

All 58 runs (29 cases at both sizes, ``run.sh`` at ``CORR_PHASES`` 4 and 6) pass under Verilator in the correlator repair runs of release 1.5 (run record 22). ``le2m_late_mirror`` syncs on the true window at both sizes. The false window of 58 that the testbench prints for it at 6 has no wrong sign beyond the limit but too many doubtful terms, because the ``weights`` line judges windows by wrong terms alone. Its ``other windows`` figure can therefore name windows that the doubtful count rejects. Under the simulator in four states, where the cases are other packets (see Known weaknesses), 56 of the 58 runs passed before the fix described under The four-state 8DPSK failure, and these runs were not repeated on release 1.5. There ``8dpsk_flat_up`` failed at both sizes with 18 symbol errors in 1,010, all of them one octant low, from symbol 6 to symbol 84 (see The four-state 8DPSK failure below). Against the RTL as it was before the fixes, the restore cases stop on the correlator assertion, the flat 8DPSK cases have 143 to 260 symbol errors in 1,010 and the flat pi/4-DQPSK case 3, and the LE 2M silence case finds two syncs. The LE 1M silence case passes there too, so it does not show that fault.

The four held cases (``8dpsk_held_up``, ``8dpsk_held_down``, ``8dpsk_held_04`` and ``dqpsk_held``: 3,000 symbols each at +40, -40 and -50 ppm and +-75 kHz, holds of a third and 0.4 of a symbol, amplitudes 12 and 31) came with the held pulse after release 1.5. At commit 3e03342 ``run.sh`` passes all 66 runs (33 cases at both sizes) on release 1.5's RTL (``RTL=build/repair/rtl``). On release 1.4's RTL (``RTL=build/repair14/rtl``, the sources of ``make repair-bench-1p4``) the three 8DPSK held cases fail at both sizes, with 6, 36 and 174 symbol errors in 3,010 at ``CORR_PHASES`` 4, and 6, 31 and 172 at 6, while ``dqpsk_held`` passes and ``le2m_late_mirror/6`` fails as it did there before.

The four-state 8DPSK failure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two simulators draw different packets from the same seed, since each has its own generator behind ``$urandom``. For seed 13 the four-state simulator drew the sync word ``09cc9d7f85306a19`` and a carrier phase of 4.976 rad, and Verilator ``33424eb82b74120e`` and 6.216 rad. The unit testbench can now write every draw of a run to a file (``+record=NAME``) and read it back (``+replay=NAME``), and each run prints its word and carrier phase. A missing, short or mismatched replay file fails the run. Replayed in Verilator, the four-state packet gives the same 18 errors and the same final integrator at both sizes, and Verilator's packet passes in the four-state simulator, so the fault is in the RTL and not in either simulator.

The packet starts half a sample off the grid (``+shift=0.5``). With that offset the GFSK timing loop gets about 30 LSB of early-late signal per transition against 65 to 80 LSB of noise, and in this packet the noise summed the wrong way, so the loop stepped later and left the centre sample 1.5 samples late. At the flat envelope the 3 pi/4 sync steps then measured about 1,250 to 1,390 LSB instead of 1,536 and rounded to octants 2 and 5. The fraction was measured only on pairs whose octants are exactly opposite, so it was never measured, the centre was never pulled back, and the decision threshold followed the wrong decisions from 66 to 211.

The fix in ``symbol_decide`` counts a pair as opposite when its two rotations sum to less than pi/8 (256 LSB), since a timing error shrinks both steps of a pair alike. The nearest pairs that are not opposite sum to 512 LSB. With the fix the case has one symbol error at both sizes, on symbol 6, the first EDR sync symbol, which is decided before any fraction can be measured. The bit unit skips the guard and sync symbols, so packets are not harmed, but the unit testbench checks them, and the case stays a listed miss in four states. Under Verilator all 58 runs give the same output as before the fix. Over 600 runs of flat 8DPSK at amplitude 12 the errors fell from 37 in 5 runs to 8 in 5 runs, all but one on sync symbols, and the 100-seed sweeps of 8DPSK up and down and flat pi/4-DQPSK up and down gave 18, 5, 0, 0 and 2 errors against 19, 5, 0, 0 and 10 before, with the same failing seeds.

The four-state simulator keeps one generator per process, and ``+seed`` seeds only the packet, so every case there gets the same noise. This was left as it is, because changing the seeding would also change every Verilator packet, including the chosen seeds.

The earlier results: all 20 runs passed under Verilator and under the simulator in four states, between 0.5 and 3 seconds each. With the NCO update moved one cycle later, or with the correlation held 20 cycles longer, the two assertions fail at once in both simulators. The eight modules are lint clean with ``verilator --lint-only -Wall`` at both sizes, with a behavioural stand-in for the kit's clock gate cell. The testbench itself still has style warnings (initialised variables, blocking assignments to reals), so the script builds it with those warnings off.

Known weaknesses
~~~~~~~~~~~~~~~~

* A sweep of the same cases over 32 more seeds (``SEEDS="$(seq 11 42)" tests/unit/lane_demod/run.sh``, 640 runs at both sizes) found every sync word and access address with the maximum number of bit errors and decided every GFSK bit. Two runs, the same packet at both sizes (8DPSK at -75 kHz, +50 ppm and amplitude 31, where the 6-bit words clip), had one symbol error in 1,010. So 8DPSK at 20 dB and full amplitude has an error rate near 1e-5 per symbol, not zero.
* The same four DPSK cases over 32 seeds (31 to 62, 256 runs at both sizes) give 12 8DPSK symbol errors in 129,280 with the present centre estimate, against 2 with the 1, 2, 1 smoothing it replaced, and no pi/4-DQPSK error with either. The errors are spread over the payload, so they come from noise: the estimate keeps 0.44 to 0.58 of a sample's phase noise where the smoothing kept 0.375, and it is up to about 45 LSB off on the linear I and Q pulse for some pairs of steps. Both versions have two GFSK errors in the 24 bits after the sync at seed 49.
* During acquisition the loop follows the GFSK modulation, so at the sync its error can still be 10 to 20 kHz (a BR run of five equal bits). The decision threshold takes this out, and the tracking then removes it within about 20 symbols.
* In tracking the integrator wanders by up to +-13 kHz on LE, because the cluster means depend on the mix of bit patterns. Decisions are not affected, since the threshold follows. Updating the cluster means only from bits between two equal neighbours would remove this.
* The testbench's DPSK pulses are a linear interpolation of I and Q, or of the phase at a flat envelope, not the root raised cosine of a real transmitter. The centre estimate is exact for the second and close for the first. How close it comes for a real pulse has not been measured.
* The fraction starts at zero for every packet and is first measured on the second EDR sync symbol, so the first sync steps are decided with the GFSK timing alone. The bit unit skips them, but the unit testbench checks them.
* The doubtful allowance (4 for LE, 5 for Classic) rests on replaying the soft values of about 830 unit testbench runs (``CORR_PHASES`` = 4 and 6, LE at h = 0.45 to 0.55 after near and far restores, BR at h = 0.28 to 0.35, amplitude 12 to 31, +-75 kHz, +-50 ppm, maximum bit errors). At the reset error limits, 4 for Classic lost two BR runs at h = 0.28 that 5 keeps, so the Classic margin is one term at the low end of the modulation index.
* The bound of 6 bit errors for LE windows off the grid is loose for 32 terms. The LE false rate on random data is set by the grid windows (1.2e-7 each before the weight), and 0 false syncs in 159,680 symbols bounds the rest only to about 2e-5 per symbol with 95% confidence.
* The guarantee is derived for a signal without noise and with the offset removed. Noise, or an offset residual of more than one step, can move a transition term out of the faint band. The measured rates include noise 20 dB below the signal and offsets up to +-75 kHz.
* The LE weight rests on the true and false windows seen in the runs of the h = 0.45 fix (Fixes after top-level integration), and its margins at ``CORR_PHASES`` = 4 are thin. A packet rarer than those runs can fall on the wrong side of it. The weight and the error limit of each mode are host registers, so a part in the field can be retuned if the radios' real signal moves either edge. The margins of the reset value are 4 and 3, and no other value has been qualified by a sweep.
* An LE 1M packet at -75 kHz after an integrator restored at +92 kHz (``+restore_offset=8000``) misses its access address in 10 of 180 runs (amplitudes 12 and 31, grid shifts 0 to 3 samples, seeds 200 to 229), with the same number of failures before and after the LE weight change. The mirror case and LE 2M did not miss in those runs. The cause has not been looked for. At h = 0.45 and amplitude 12, with the integrator restored at 75 kHz against the carrier (seeds 400 to 499, 400 runs), 3 runs miss by wrong signs with every LE weight tried (64, 48 and 54), and one LE 1M run (seed 481) finds its access address and then misreads one bit.
* At h = 0.45 the unit testbench gives higher LE weights than the top level. Without a far restore its lowest is 68 at 20 dB (160 runs), against 58 at the top level on a packet without noise. Both modulators use a Gaussian pulse at BT 0.5, but they sample it differently, and at the top level the restored integrator belongs to the link's previous packet, whose offset was drawn anew. Which of these lowers the weight has not been traced.
* The four-state simulator draws other random numbers than Verilator, so under it the cases of ``cases.txt`` are other packets with other noise. The ``_far`` cases, ``le2m_late_h55`` and ``le2m_late_mirror`` reach their low or false weights only under Verilator.

Fixes after top-level integration
---------------------------------

The top-level testbench, run on the whole chip, found five faults in the chain that the unit testbench had missed. Each is listed with the run that showed it. The runs are those of the top-level testbench at seed 1 unless noted, with assertions checked.

**Restore between an entry and its correlation.** A restore is applied at the next sample strobe, and at ``CORR_PHASES`` = 4 one strobe in three comes one cycle after an entry. The restore cleared the entry pipeline, so the history never shifted, the correlation never started and ``busy`` stayed set. The next entry, about 45 cycles after the swap, raised the correlator assertion and counted a ``DROPPED`` sample. Nine of the ten runs stopped on the assertion, and the drop counters grew with the number of swaps. The mode and the sync word also changed at the restore, one sample before the restore took effect, under a correlation in flight. Now the correlator takes no entries from the restore until it is applied, and drops the entry pipeline and a correlation in flight together with ``busy``. The restore cases of the unit testbench cover it.

**EDR payloads with a flat envelope.** The top-level testbench turns the DPSK phase linearly from one centre to the next at a constant amplitude. The DPSK timing error came from the envelope, which is flat there, so it only wandered with the noise and stepped the timing at random after some hundred symbols. The correlator leaves up to 1.5 samples after the sync, and the GFSK loop did not pull that in over the EDR header, because the rate-1/3 header has few transitions. In ``packet_types`` a 3-DH3 was sampled 1.2 samples before its centres, and the 1, 2, 1 smoothing added its own error at the kinks of the phase. Decision errors reached 300 of the 256 LSB margin on a signal without noise, and payloads failed CRC. A misread payload header length also made a 3-DH5 look 72 bytes long (``holds``) or held a lane for four extra slots (``workload``). The centre estimate and the fraction tracking described above replace the smoothing and the envelope error.

**Lane disabled halfway through a sample.** Clearing ``lane_enable`` stopped the lane's clock at once, with a sample between its strobe and its NCO update. When the lane was enabled again, the next strobe came first and the frequency loop assertion fired (``workload`` and ``modulations``, when the testbench freezes the counters to read them). The clock now runs on for 40 cycles after ``lane_enable`` falls, which covers the 23 cycles that a sample needs to leave the chain.

**Sync found in the silence after a packet.** See the erasures above. In ``bist`` and ``holds`` an LE 2M packet was followed 9 to 11 us later by a second sync. In ``holds`` that false packet read a length of 61 and held lane 2 into the next slot. At seed 2, ``modulations`` showed the same after two EDR packets, on Classic links.

.. list-table::
   :header-rows: 1

   * - run
     - before the fixes
     - after
   * - workload
     - correlator assertion at 1,413 us
     - 16 mismatches, none from the lanes (see below), ``cycles_per_sample`` 10.000, ``samples_dropped`` 0
   * - modulations
     - correlator assertion at 484 us
     - pass
   * - errors
     - correlator assertion at 426 us
     - pass
   * - packet_types
     - correlator assertion at 807 us
     - pass
   * - holds
     - correlator assertion at 363 us
     - pass
   * - whitening
     - correlator assertion at 246 us
     - pass
   * - hopmaps
     - pass
     - pass
   * - contexts
     - correlator assertion at 393 us
     - pass
   * - spi_resets
     - correlator assertion at 349 us
     - pass
   * - bist
     - correlator assertion at 409 us
     - pass

At seeds 2 and 4 the same nine runs pass, at seed 3 all but ``modulations`` (fixed below), and ``workload`` shows the same 16 mismatches at every seed. These are the hop-map selection state of links 0 to 3 and three interference counts on each. In ``workload`` the write that stops the schedule waits behind the host's drain traffic on the SPI port and reaches the chip about 500 us after the testbench has stopped its own model, so the chip runs four more slots. Its selections and no-sync counts in those slots are the ones the interface specification asks for. This question about the testbench is open.

**False LE 2M match on the preamble.** At seed 3, ``modulations`` misread the PDU header of two LE 2M packets on lane 3 (HDR 0x63 for 0xc3, 0xd3 for 0x63), a third was not stored, and ``CRC_FAILS`` read 1. All three came from one false sync. The third packet on that lane (-35 kHz) matched 19.5 symbols before the end of its access address, with an agreeing weight of 41 and one wrong sign against the limits of 32 and 2. The true match would have scored 102 with no wrong sign, but the search had already stopped. The false window held the carrier before the preamble, the preamble and 12 access-address symbols, all on the entries half a symbol off the symbol grid. There every transition reads near zero, and zero terms never count as wrong, so only the runs were judged. That packet was stored with a bad CRC. The two HDR mismatches went away with the same change, so we take them to follow from the extra stored packet, but this was not traced packet by packet. The earlier reading of this fault, a late sync and a slow timing loop, does not fit these numbers. A variant with three entries per LE 2M symbol at ``CORR_PHASES`` = 4, which halves the timing left by the correlator, gave the same five mismatches.

The LE agreeing weight went from 32 to 64 (it is 54 since the h = 0.45 fix below). The false window above scores 41, while true matches in the same run score 61 to 102, and 32 terms at the two-error limit still reach 64 when the rest average 2.2 (50 degrees). The unit case ``le2m_late`` reproduces the fault: an LE 2M packet at -35 kHz after a restored integrator of -8000 (-92 kHz), with the grid shifted by half a symbol (``+shift=3``). Before the change it matches early with an agreeing weight of 32 and one wrong sign, and misreads 19 of its 40 bits at ``CORR_PHASES`` = 4. The same packet at seeds 31 to 140 failed at 3 seeds at ``CORR_PHASES`` = 4 and at 6 seeds at 6 before the change, and at none after it. With the change, every run of the top-level testbench passes at seeds 1 to 6, with assertions checked, and so do the unit testbenches of ``lane_demod`` (all cases at both sizes), ``lane`` and ``bit_unit``. The eight LE cases over seeds 11 to 42 (512 runs at both sizes) pass too, and so do 640 LE runs at amplitude 12 with the grid shifted by 0.75 to 4.5 samples (seeds 300 to 339). At 14 dB, 6 dB below the specified noise, those 640 runs fail 11 times with the change and 9 times without it, so the higher weight costs a little sensitivity there.

**Sync reported at a swap.** This fault sits in the lane, just outside the chain. The ``boundary_syncs`` run failed at seed 1. On radio 3 the access address of link 3 ended 25 cycles before slot 6, and the correlator reported it in the very cycle in which the lane restored link 7. The bit unit was still searching, so it took the sync, while at the same edge the link registers took link 7. A swap cuts only a packet that is already under way, so this one ran on under link 7, was stored with a bad CRC and held the lane for six slots. The cycle after the restore is open in the same way, because the chain sees the restore one cycle after the lane and a sync already in the correlator's output register still comes out. Seeds 8, 13, 17 and 23 of the same run hit that cycle instead. The lane now drops ``sync_found`` in the cycle of a restore or go-idle and in the cycle after a restore, so such a sync is missed and counts in neither ``SYNCS`` nor ``ABORTS``. A lane assertion checks that no packet starts in the two cycles after a swap, and it fired at seeds 1 and 8 on the lane without the fix. With the fix all twelve runs pass at seeds 1 to 3, and ``boundary_syncs`` passes at seeds 4 to 25, where it had failed at 9 of those 22 seeds. The ``lane`` unit testbench passes too.

**LE access address missed at h = 0.45.** ``modulations`` failed at seeds 4 and 10 of the first twelve, and again at seed 26. Each time one clean LE 2M packet at h = 0.45 was never found, for example at seed 4:

.. code-block:: text

   MISMATCH at 2400602.8 ns: lane 2: 1 expected packets never appeared, first link 6 mode 2 type 0x3 len 1 ch 0 lane 2 slot 3 (58587 Hz, -36 ppm, h 0.45, amplitude 31, noise 0.0, ideal receiver 0 access-code errors)
   MISMATCH at 2437644.7 ns: lane 2 SYNCS: read 0x7, expected 0x8

A probe build of the top-level testbench that prints every LE correlation within the error limit showed that the best window of each of these access addresses had no wrong sign but an agreeing weight of 58 (seed 4), 63 (seed 10) and 61 (seed 26), under the limit of 64. In ``modulations`` at seeds 1 to 40 (1,040 LE packets, 480 of them LE 2M at h = 0.45) these three were the only ones under 64, and no window away from an access-address end scored more than 35. At h = 0.45 a symbol turns 81 degrees instead of 90, so the soft values come out about a tenth lower, and isolated bits lower still. The limit of 64 had been set from runs at h = 0.5, and the unit testbench modulated every LE packet at h = 0.5, so it never saw this.

We first lowered the LE weight to 48, 10 under the lowest true window seen at the top level (58) and 7 over the false window that the previous fix was made for (41). The unit testbench now takes the modulation index as ``+index`` and has LE cases at h = 0.45 and 0.55 at amplitude 12. In the unit testbench a weight under 64 at h = 0.45 needs a restored integrator far from the carrier, as after a link whose last packet had the opposite offset. The two ``_far`` cases restore +75 kHz before a packet at -75 kHz. They score 59 and 60 at ``CORR_PHASES`` = 4 (63 and 60 at 6) and miss their access address with the weight of 64.

The weight of 48 let false windows through again. We swept ``le2m_late`` and its mirror (+35 kHz after an integrator restored at +92 kHz) over seeds 31 to 430, with the grid 2.5 to 3.5 samples off. At ``CORR_PHASES`` = 4, the size of the chip, one access address (seed 375) has windows 1.6 and 4.6 symbols early that score 50 and 51 at h = 0.55. With 48 the lane took it and misread 18 and 21 of the 40 bits that follow. The highest false windows at h = 0.45 and 0.5 were 40 and 46. The case ``le2m_late_h55`` holds this packet and failed at both sizes with 48.

The LE weight is now 54, and from release 1.4 it is the reset value of ``SYNC_LE``. True windows at ``CORR_PHASES`` = 4 scored 58 and over (58 at the top level, 59 in the unit testbench) and false ones 51 and under, so 54 leaves margins of 4 and 3. These margins are thin. Any weight from 52 to 58 would have separated the windows seen, and 54 sits near the middle. At ``CORR_PHASES`` = 6, which the chip does not use, true and false windows overlap, so no weight alone separates them there. Another access address (seed 129) has a window about 15 symbols early that scores 58 at h = 0.45 and 62 at h = 0.5, and a false window of 53 at h = 0.55, while true windows there go down to 60. The case ``le2m_late_mirror`` holds it at h = 0.45. The doubtful count of the correlator (see The access correlator) rejects that window at both sizes.

.. list-table::
   :header-rows: 1

   * - run
     - weight 64
     - weight 48 (trial)
     - weight 54
   * - top level, all twelve runs, seeds 1 to 12
     - 142 of 144 pass (``modulations`` fails at seeds 4 and 10)
     - 144 pass
     - 144 pass
   * - top level, ``modulations``, seeds 13 to 40
     - fails at seed 26
     - 28 pass
     - 28 pass
   * - extra benches (``bist_traffic``, ``swap_phases``), seeds 1 to 3
     - not run
     - 6 pass
     - 6 pass
   * - unit, ``run.sh``, ``cases.txt`` at ``CORR_PHASES`` 4 and 6 (58 runs)
     - 54 pass, the four ``_far`` runs miss
     - 55 pass, ``le2m_late_h55`` (4 and 6) and ``le2m_late_mirror`` (6) sync early
     - 57 pass, ``le2m_late_mirror`` (6) syncs early
   * - unit, LE at h = 0.45, 0.5 and 0.55, amplitude 12, 20 dB (480 runs)
     - 480 pass
     - 480 pass
     - 480 pass
   * - unit, the same at 14 dB (480 runs)
     - 478 pass
     - 478 pass
     - 478 pass
   * - unit, h = 0.45 after a far restore, 20 dB (400 runs)
     - 390 pass, 7 misses by weight (59 to 63), 3 by wrong signs
     - 396 pass, 3 misses by wrong signs, 1 bit error after the sync
     - as with 48
   * - unit, the same at 14 dB (400 runs)
     - 375 pass, 4 misses by weight (60 to 63), 6 by wrong signs, 15 with bit errors
     - 379 pass, 6 misses by wrong signs, 15 with bit errors
     - as with 48
   * - unit, ``le2m_late`` and mirror, h = 0.45, 0.5 and 0.55 (2,400 runs)
     - not run
     - 2,398 pass, 2 early syncs at h = 0.55
     - 2,400 pass
   * - unit, ``le2m_late`` and mirror, ``CORR_PHASES`` = 6, h = 0.45 (800 runs)
     - 797 pass, 3 misses by weight (60 to 63)
     - 799 pass, 1 early sync
     - 799 pass, 1 early sync (seed 129)
   * - unit, the same at h = 0.5 and 0.55, seeds 31 to 130 (400 runs)
     - not run
     - 398 pass, 2 early syncs
     - 399 pass, 1 early sync at h = 0.5

The top-level runs were built from the RTL of each weight with the Verilator options of the bench check of sign-off, and a run passes on its last ``BENCH`` line. The top-level figures for the weight of 64 come from earlier runs of the same testbench on the RTL before this change. The unit rows are ``CORR_PHASES`` = 4 unless they say otherwise. The unit sweeps use seeds 300 to 339 (the LE rows at 20 and 14 dB) and 400 to 499 (far restore), the grid shifted by 0 to 11 samples, both signs of offset and drift and two access-address errors. The runs at 14 dB are 6 dB below the specified noise. The sweeps of ``le2m_late`` use seeds 31 to 430 unless they say otherwise, with the grid 2.5 to 3.5 samples off.

Still open:

* 8DPSK with the linear I and Q pulse of the unit testbench has more symbol errors than before (see Known weaknesses), about 1e-4 per symbol at 20 dB.
* ``8dpsk_flat_up`` has one symbol error under the simulator in four states at both sizes, on the first EDR sync symbol (see The four-state 8DPSK failure). The GFSK timing loop's pull-in can still step the wrong way at half a sample off the grid.


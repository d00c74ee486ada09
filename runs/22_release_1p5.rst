Release 1.5: seven repairs at the pins, laid out anew
=====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``3ebbd04`` with an empty build folder (record 22). It made the patched
sources (release 1.4's patches, then ``repair/rtl.patch`` and
``repair/tb.patch``), synthesized, placed and routed them with the 1.3 flow,
made the GDS, ran the whole sign-off of ``signoff/baltrum.toml`` and then our
own checks and the hand-off items, in 1 hour 21 minutes. The sign-off ended
in ``SIGNOFF PASS``: 29 checks passed, and frozen, rebuilt, levels, faults
and record had nothing to judge. Every own check passed. The hand-off views
failed at once with ``No rule to make target '/views/MANIFEST.txt'``, so make
exited 2. The views target named ``FINAL_BUILD`` before the flow's make file
set it, and only the ECO's make files, which release 1.5 no longer includes,
had set it earlier. Commit ``3977678`` moves the two settings ahead of their
first use and changes nothing else that the layout or sign-off reads (no
stage's inputs changed). ``make -k handoff`` on the same build at that commit
then passed every item: views, supply reports, pinout, BIST on the final
netlist and the picture. A CI dry run of ``3977678`` then stopped on the
four-state reset check's bad input, which still copied ``rtl/`` while the
check reads the release's patched copies; ``da48f9b``, the release commit,
copies those instead, and the check fails on its bad input as it should.
``runs/signoff.csv`` holds the run's figures under
``baltrum``, ``signoff_excerpt.txt`` its report lines, and ``runs/layout.png``
is the picture of its GDS.

The repairs
-----------

Each repair has a test in the bench that fails on release 1.4's RTL and
passes on release 1.5's (test plan, Release 1.5: repairs at the pins;
``make repair-bench-1p4``).

.. list-table::
   :header-rows: 1

   * - fault at the pins of release 1.4
     - cause
     - repair
   * - a lane syncs again on its own packet as the packet ends
     - the correlator's entry count was cleared only by a restore or a sync, so it was full when the search restarted
     - the count also clears on every entry taken while the search is off
   * - windows half a symbol off the grid match on their runs alone (``0x4183075F`` lost, false Classic syncs)
     - a term near zero counted neither as wrong nor as weight
     - a faint, erased or opposite term is doubtful, and a window needs at most the error limit plus 4 (LE) or 5 (Classic) doubtful terms
   * - every slot takes the wrong entry after ``SLOT_NUMBER`` wraps
     - the entry index stepped on from 65,535 mod ``SCHED_LEN``
     - the fetch in slot 0xFFFF takes entry 0
   * - long 8DPSK payloads at 40 to 50 ppm lose bits when the phase is flat around the centres
     - the centre fraction came from the phase change across the centre, which is zero on such a path
     - the fraction is measured at the boundary between two centres
   * - ``spi_miso`` goes on after ``rst_n`` falls in a read
     - the MISO register took the reset flag only at the next rising SCK edge
     - the chip reset clears the MISO register and the new ``taken`` flag at once
   * - a soft reset cuts a control frame at a ``clk`` edge
     - the radio controller was on the datapath reset
     - it is on the chip reset, the frame under way ends whole and the waiting frames are dropped, and ``rctl_launch_phase`` holds through a soft reset
   * - ``scan_en`` acts while ``test_mode`` is low
     - ``scan_en`` reached every clock gate and scan flop straight from its pad
     - an AND with ``test_mode`` in ``baltrum_chip``, and scan insertion and the scan-enable tree start at its output

The unit runs of the repairs, each on a harness that also failed on release
1.4, gave these figures. Correlator (``CORR_PHASES`` 4): no false sync in
319,072 searched Classic symbols and 159,680 each of LE 1M and LE 2M of random
data at 20 dB SNR (release 1.4: 2, 3 and 3), every packet with the address
``0x4183075F`` found, none of 64 crafted DH3 packets synced again (1.4: 56),
and no loss in a sensitivity sweep of 589 packets beyond the 4 that 1.4 also
lost. DPSK timing: 0 of 16 3-DH5 packets failed with the flat path at +50 ppm
and 0 of 16 at +40 ppm (1.4: 7 and 4), 0 of 32 at amplitude 12 and 20 dB (1.4:
21). Slot wrap: 0 wrong fetches of 1,177 over every ``SCHED_LEN`` from 0 to 17
(1.4: 461). ``spi_miso``: 0 errors in 440 reset positions (1.4: 151). Control
bus: 0 cut frames in 200 soft resets (1.4: 172).

The flow is that of 1.3 with one change: scan insertion connects every scan
enable to the net of ``u_scan_enable_gate/X``, and the scan-enable tree starts
there. The reset-insertion report of the first run walked ``scan_en`` from
its pad and stopped at the new gate; it now passes through it and shows the
tree's 14,716 scan flops and 124 clock gates at 1.66 to 2.13 ns (slow, shift
mode), rerun on the same build.

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 89 s
    PASS  crossings    14 of 14 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  slack        63 of 63 items passed, 245 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  power        4 of 4 items passed, 1729 s
    PASS  drc          3 of 3 items passed, 1995 s
    PASS  lvs          26 of 26 items passed, 2510 s
    PASS  gatesim      24 of 24 items passed, 2893 s
    PASS  mutants      2 of 2 items passed, 3626 s
    SIGNOFF PASS baltrum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (record 20)
     - release 1.4 (record 21)
     - release 1.5 (record 22)
   * - synthesized cells, registers
     - 75,011, 14,506
     - 75,236, 14,540
     - 77,566, 14,716
   * - setup, slow corner
     - +0.665 ns
     - +0.376 ns
     - +0.503 ns (``lane_enable[0]`` into lane 0's sample register)
   * - hold, fast corner
     - +0.090 ns
     - +0.090 ns
     - +0.102 ns
   * - clock-gate enables, setup and hold
     - +2.272, +0.311 ns
     - +2.001, +0.311 ns
     - +1.844, +0.300 ns
   * - clock insertion and skew (own check)
     - 2.310, 0.253 ns
     - 2.321, 0.244 ns
     - 2.545, 0.248 ns
   * - reset trees ``dp_rst_n``, ``rst_n_core``; ``rst_n`` pad net
     - 1.941, 1.949; 3.049 ns
     - 2.143, 1.963; 3.049 ns
     - 2.118, 1.936; 3.056 ns
   * - power over the peak window
     - 20.07 mW
     - 20.18 mW
     - 20.85 mW
   * - IR drop at peak; at 1.25 x peak
     - 0.065%; 0.082%
     - 0.066%; 0.082%
     - 0.079%; 0.099%
   * - supply EM at peak (cell pins); at 1.25 x peak (grid, cell pins)
     - 0.183; 0.097, 0.228
     - 0.183; 0.097, 0.228
     - 0.106; 0.117, 0.133
   * - utilization, placed (own check) and routed (sign-off)
     - 55.68%, 57.52%
     - 55.68%, 57.87%
     - 56.61%, 58.63%
   * - coverage, main bench alone
     - 98.9%, 97.5%
     - 98.9%, 97.6%
     - 98.7%, 97.3%
   * - mutants, main bench alone
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - DRC, LVS
     - 0, 26 of 26
     - 0, 26 of 26
     - 0, 26 of 26

The repairs cost 2,330 synthesized cells and 176 registers, 172 of them in
the four correlators (11 each) and ``symbol_decide`` units (32 each). Power
rose by 0.67 mW over 1.4 (3.3%), within sign-off's goal of 52 mW; where in
the design it went was not broken down. The routed utilization of 58.63% lies
above the 58% top of the band that our own check applies to the placed
design (56.61%, in band). The clock tree and repairs add 2.0 points between
the two (1.84 in 1.3).

The mutant draw is the same as in release 1.4, with the same survivors (4, 6
and 16 over all modules, 92, 95, 99, 104 and 105 in control logic). Mutant
105 now lies in the repaired ``symbol_decide``; its measured reason in the
test plan was taken on the old fraction rule and was not measured again.

The release check
-----------------

``signoff run signoff/baltrum.toml --release --out build/signoff/release``
on the same build, at ``3977678``, ended in ``SIGNOFF PASS`` after 75 minutes
on 8 threads beside a CI dry run: 30 checks passed, the mutant check 27 of 30
and 15 of 20 on the main bench alone, and the record check 20 of 20 figures
within their tolerance of the rows that this run wrote.

::

    PASS  mutants      2 of 2 items passed, 4410 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS baltrum: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run or open
---------------

- The kit's extra DRC rules on the 1.5 GDS, and ``make mutant-proofs`` (its
  patches follow release 1.3's line numbers).
- The Classic form of a sync after a packet's end has no test, and
  ``dpsk_flat_centres`` runs at +50 ppm only (test plan).
- The twelve main runs took 59 s of Verilator time under load, against the
  40 s that sign-off's note asks for; the new scenarios added about 2 ms of
  simulated time.
- The delay from the fall of ``rst_n`` to ``spi_miso`` is not timed, since no
  check times a path through an asynchronous clear.
- The ECO level's configuration (``signoff/baltrum_eco.toml``) describes
  release 1.4's RTL, for which no true reason holds for the reset flag into
  the SCK side or for the holding registers' reset release. Both stand in
  ``signoff/pending``; the level is no longer run.

Later runs on the same build
----------------------------

These ran after the release, on record 22's build of ``3ebbd04`` from a clone
of ``da48f9b``, and change no layout or sign-off input.

The kit's extra DRC rules: ``make extra-drc THREADS=8`` (``signoff run
signoff/baltrum_extra_drc.toml --only drc --out build/signoff/extra_drc -j
8``) passed in 4,347 s: 863 KLayout rules, 0 counted markers, the GDS equal
to the routed database in wires and cells. As in the whole run, 713 markers
where a bond pad meets its I/O cell lie inside the kit's black boxes and are
not counted, and density is left to the whole run's drc check::

    PASS  drc          3 of 3 items passed, 4347 s
    SIGNOFF PARTIAL baltrum_extra_drc (not signed off): 1 passed; not run: ...

The main bench alone: ``signoff run signoff/baltrum.toml --only bench --out
build/signoff/bench_only -j 8``, beside the extra DRC rules' last
single-threaded deck and nothing else, passed 16 of 16 items. Its twelve runs
took 41 s of Verilator time in all, against the 40 s that sign-off's note
asks for (59 s under load in the whole run)::

    PASS  bench        16 of 16 items passed, 43 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_cycles_per_sample=10 bench_samples_dropped=0 bench_peak_start_ns=8.6995e+05 bench_peak_end_ns=1.2644e+06

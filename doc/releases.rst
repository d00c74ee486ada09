Release history
===============

Each release is a commit whose RTL, constraints, flow, benches and checks were signed off by one ``make signoff`` from a clean checkout. The run records in runs/ hold each release's reports, and the README gives the present release against the one before. Every release stays buildable from its commit with ``git checkout COMMIT && make signoff THREADS=8``, and in each ``make test`` is that release's CI.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - record
     - verdict of the whole run
     - ``--release``
   * - 1.0
     - ``1fab253``
     - 15 (runs/15_release.rst)
     - SIGNOFF OPEN (mutants over all modules pending)
     - SIGNOFF FAIL on mutants
   * - 1.1
     - ``791fce7``
     - 18 (runs/18_release_1p1.rst)
     - SIGNOFF OPEN (mutants pending); make exited 2 on the parasitics comparison
     - SIGNOFF FAIL on mutants
   * - 1.2
     - ``3989608``
     - 19 (runs/19_release_1p2.rst)
     - SIGNOFF PASS, own checks passed
     - SIGNOFF FAIL on mutants (main bench 19 of 30, 12 of 20)
   * - 1.3
     - ``7d0ef54``
     - 20 (runs/20_release_1p3.rst)
     - SIGNOFF PASS, own checks passed
     - SIGNOFF PASS (main bench 27 of 30, 15 of 20)
   * - 1.4 (ECO on 1.3)
     - ``07e95c0``
     - 21 (runs/21_release_1p4.rst)
     - SIGNOFF PASS of the ECO level, own checks passed
     - SIGNOFF PASS (main bench 27 of 30, 15 of 20; record 20 of 20)
   * - 1.5 (repairs, laid out anew)
     - ``da48f9b``
     - 22 (runs/22_release_1p5.rst)
     - SIGNOFF PASS at ``3ebbd04``, own checks passed; hand-off views passed at ``3977678`` on the same build
     - SIGNOFF PASS (main bench 27 of 30, 15 of 20; record 20 of 20)
   * - 1.6 (pad straps mended)
     - ``86e2a34``
     - 23 (runs/23_release_1p6.rst)
     - SIGNOFF PASS at ``92b4a25``, own checks (pad ring DRC among them) and hand-off items passed
     - SIGNOFF PASS (main bench 27 of 30, 15 of 20; record 20 of 20)

Release 1.6
-----------

Release 1.6 is commit 86e2a34, release 1.5 with the supply straps between the pads and the core ring mended (``1161033``). On release 1.5's GDS the VDD strap's own TopVia2 cuts lay over each VDD pad's own cut array, breaking the kit's rules TV2.a and TV2.b at the five VDD pads, and a 12 um strap ran 4 um beside the other net's ring connection on the west and east sides, breaking TM2.bR. The whole sign-off, whose DRC counts nothing inside the kit's pad cells, passed both. The strap now joins the pad's own TopMetal2 by overlap where that metal lies over its rail, and keeps 5 um from the other net. ``make check-pad-ring-drc``, our own check, runs the kit's main and maximal decks on the band between the pad cells and the core and measures TM2.bR there; on 1.5's layout its main deck found 180 TV2.a and 180 TV2.b markers and its measurement 2 TM2.bR pairs (the maximal deck was stopped there unfinished), and on 1.6's it finds none with both decks. The core's placement and signal routing are byte for byte those of 1.5, and sign-off's recorded figures are equal. runs/23_release_1p6.rst gives the run and the README the targets. ``signoff run signoff/baltrum.toml --release`` on the same build ended in ``SIGNOFF PASS`` (30 passed, the mutant check 27 of 30 and 15 of 20 on the main bench alone, record 20 of 20). Not run on 1.6: the kit's extra rules over the whole chip (``make extra-drc``) and ``make mutant-proofs``.

Release 1.5
-----------

Release 1.5's GDS breaks the kit's rules TV2.a, TV2.b and TM2.bR at the supply straps of its pad ring (release 1.6).


Release 1.5 is commit da48f9b. It repairs seven faults that release 1.4 showed at its pins: a second sync on a packet's own end, windows off the symbol grid matching on their runs, the schedule entry after ``SLOT_NUMBER`` wraps, 8DPSK timing on paths flat around the centres, ``spi_miso`` after ``rst_n`` falls in a read, a soft reset cutting a control frame, and ``scan_en`` acting with ``test_mode`` low (plan, Release 1.5 repairs). The repaired RTL is placed and routed anew with the 1.3 flow and constraints, and the level is ``baltrum`` with its own locked limits. ``rtl/`` and ``constraints/`` stay as 1.3 froze them, and make applies ``eco/`` and then ``repair/`` patches to copies. Each repair has a bench test that fails on release 1.4 (``make repair-bench-1p4``). The whole sign-off of ``3ebbd04`` ended in ``SIGNOFF PASS`` with every own check passing. Its hand-off views stopped on a make variable that only the ECO's make files had set, which ``3977678`` moves, and every hand-off item then passed on the same build. ``18c72ae`` makes the reset-insertion report walk ``scan_en`` through its new gate, rerun on that build, and ``da48f9b`` copies the release's RTL for the four-state reset check's bad input, which CI's first dry run stopped on. The scripts of the 1.4 ECO stay in ``eco/`` outside the build and run at 648926f. ``signoff run signoff/baltrum.toml --release`` on the same build ended in ``SIGNOFF PASS`` (30 passed, record 20 of 20). runs/22_release_1p5.rst gives the run and the README the targets. Later, on the same build, the kit's extra DRC rules passed with 0 counted markers, and the main bench alone took 41 s against sign-off's guidance of 40 s (runs/22_release_1p5.rst, Later runs on the same build).

Release 1.4
-----------

Release 1.4 is commit 07e95c0, a functional ECO on the routed database of release 1.3. It makes the correlator's four sync constants two host registers, ``SYNC_LE`` (``0x10``) and ``SYNC_CLASSIC`` (``0x11``), reset to the 1.3 values. ``rtl/``, ``constraints/`` and the rules that build the 1.3 database are those of 7d0ef54, and ``make signoff`` rebuilds that database, applies ``eco/rtl.patch`` and ``eco/tb.patch`` to copies, runs the ECO stage on the database and signs off the ECO level (``signoff/baltrum_eco.toml``, with a [frozen] table against the 1.3 routed DEF). The README gives its targets against 1.3's, and runs/21_release_1p4.rst the run: ``SIGNOFF PASS`` with 30 checks, every own check and hand-off item passing on the ECO'd layout. The ECO added 3,046 cells, removed 1,596, moved none and rerouted 7,291 nets. Missed: setup is +0.376 ns against 1.3's +0.665 ns, met but not held. At 648926f, ``make signoff-1p3`` keeps the 1.3 level's own sign-off.

Release 1.3
-----------

Release 1.3 is commit 7d0ef54. Its RTL, pinout, frozen outline, floorplan and 124 clock gates are those of 1.2. The main bench holds every scenario that caught a mutant only in an extra bench, the bench's own SRAM models take faults from plusargs so that BIST against faulty memories runs in the main ``bist`` run, each radio model draws from a random stream of its own at falling ``clk`` edges, and the release of ``rst_n`` at its own synchronizer leaves the functional removal check, so that a fixed five-cell chain replaces the repair padding on the pad net. The README gives its targets against release 1.2's, and runs/20_release_1p3.rst the run: one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout, run twice with the same figures because the first build was lost with its machine, ``SIGNOFF PASS`` with every own check passing and make exiting 0. ``signoff run signoff/baltrum.toml --release`` on the repeat's build ended in ``SIGNOFF PASS``: 30 checks passed, the mutant check 27 of 30 and 15 of 20 on the main bench alone, the record check 20 of 20. The kit's extra DRC rules passed on its GDS with 0 counted markers. Missed aims: the bench's twelve runs take 45 to 70 s of wall time against sign-off's guidance of 40 s, and CI's time is in the README.

Release 1.2
-----------

Release 1.2 is commit 3989608. It gives the reset nets and ``scan_en`` trees of their own, extracts the routed layout as sign-off does, unlocks and extends the testbench, and keeps the function, pinout, frozen outline, floorplan and clock gating of 1.1. Every 1.2 figure below comes from one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of that commit from a clean checkout (record 19: runs/19_release_1p2.rst, runs/signoff.csv, runs/signoff_excerpt.txt), which also ran our own checks and built the hand-off items. 

Earlier releases stay buildable from their commits, each with the flow, constraints and checks of its own commit: release 1.1 is commit 791fce7 (record 18, ``git checkout 791fce7 && make signoff THREADS=8``), and release 1.0 is commit 1fab253 (record 15, ``git checkout 1fab253 && make signoff THREADS=8``). In each, ``make test`` is that release's CI. A fresh clone of 1fab253 was built to its GDS on this machine after 1.1's release run, and sign-off's lock and design checks passed on it.

Status. One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of commit 3989608 from a clean checkout (record 19) ended in ``SIGNOFF PASS``: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing to judge (a recording run does not judge the record). Our own checks and the hand-off items passed in the same make call, which exited with status 0. Release 1.2 is therefore signed off by the whole run. ``signoff run signoff/baltrum.toml --release`` on the same build, in its own output folder, ended in ``SIGNOFF FAIL`` on the mutant check alone (exit status 1, 62 minutes on 14 threads): 29 checks passed, the record check among them (20 of 20 figures within their tolerance of runs/signoff.csv), and a release counts the main bench alone, where the mutant figures are 19 of 30 and 12 of 20 (below).

A correction to the README of release 1.1: it said that 1.1's release make call "exited 1". The recipe of the ``signoff`` target exited 1, which make printed as ``Error 1``, and make itself then exits with status 2, as a clean-checkout run of d8a824a returned. The exit statuses below are those that the shell measured.

Targets of releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - release 1.1, record 18
     - release 1.2, record 19
     - by
   * - setup, 8.333 ns at the slow corner, 5% OCV, 250 ps uncertainty
     - >= 0
     - +0.548 ns (func, slow, reset recovery through 48 buffers); +0.651 ns on setup proper
     - +0.669 ns (func, slow, packet buffer 2 read); reset recovery +5.118 ns
     - sign-off slack
   * - hold, every mode, slow and fast corners
     - >= 0
     - +0.083 ns (shift and capture, fast); func +0.108 ns (fast)
     - +0.099 ns (func, shift and capture, fast)
     - sign-off slack
   * - clock-gate enables, all 124 gates, every mode at the slow and fast corners
     - >= 0
     - +1.352 ns setup (slow), +0.317 ns hold (fast), read by a probe
     - +1.927 ns setup (slow), +0.316 ns hold (fast)
     - own check on sign-off's SPEF
   * - reset insertion from each distribution source (200 pins or more) to every asynchronous reset pin, slow corner
     - <= 3.5 ns
     - 6.676 ns (``rst_n_core``, 46 stages), 5.832 ns (``dp_rst_n``, 30 stages)
     - 1.951 ns (``rst_n_core``, 8 to 10 stages), 1.965 ns (``dp_rst_n``, 9 to 10 stages)
     - own check on sign-off's SPEF
   * - recovery and removal at every reset pin, every mode and corner
     - >= 0
     - met (worst recovery +0.545 ns, removal +0.310 ns)
     - met (worst recovery +5.073 ns, removal +0.383 ns)
     - own check; sign-off slack
   * - throughput
     - 10 cycles a sample per lane, none dropped
     - cycles_per_sample 10, samples_dropped 0
     - cycles_per_sample 10, samples_dropped 0
     - sign-off bench, workload run
   * - clock insertion from the pad
     - <= 3.5 ns
     - 2.235 ns
     - 2.366 ns
     - own check
   * - clock skew over registers and SRAM clock pins, those behind gates included
     - <= 0.6 ns
     - 0.238 ns (13,775 of 14,391 sinks behind a gate)
     - 0.201 ns (13,775 of 14,391 sinks behind a gate)
     - own check
   * - clock trunk from the pad to the first branch buffers
     - >= 2 x minimum width
     - pass
     - pass
     - own check
   * - power over the peak window at the slow corner
     - within 5% of 1.1's 19.95 mW; goal <= 52.0 mW
     - 19.95 mW (clock tree 5.59, registers 7.33, logic 1.76, pads and SRAMs 5.28)
     - 20.37 mW, +2.1% (clock tree 6.00, registers 7.34, logic 1.76, pads and SRAMs 5.28)
     - sign-off power and goal
   * - static IR drop at 1.25 x peak power
     - <= 2%
     - 0.098% on VDD, 0.083% on VSS
     - 0.103% on VDD, 0.084% on VSS
     - hand-off report from sign-off's ir check
   * - IR drop at peak
     - <= 1.6%
     - 0.078%
     - 0.083%
     - sign-off ir
   * - supply EM at peak
     - <= 0.48 of the LEF DC limit
     - 0.070 on rings, straps, rails and vias, 0.172 in cell pins
     - 0.074 on rings, straps, rails and vias, 0.134 in cell pins
     - own check
   * - supply EM at 1.25 x peak current
     - <= 60% of the LEF DC limit
     - 0.087 on rings, straps, rails and vias, 0.215 in cell pins
     - 0.093 on rings, straps, rails and vias, 0.167 in cell pins
     - hand-off report
   * - every SRAM read path at the slow corner (R13)
     - >= 0
     - +0.651 ns (packet buffer 2)
     - +0.669 ns (packet buffer 2)
     - own report
   * - spi_cs_n recovery and removal at the slow corner (R2)
     - >= 0
     - +5.126 ns, +4.764 ns
     - +5.999 ns, +4.108 ns
     - own report
   * - utilization that sets the core
     - 53%, band 50% to 58%
     - 54.39% placed
     - 55.68% placed
     - own check
   * - die area (frozen outline)
     - <= 7,431,076 um2
     - 7,431,076 um2
     - 7,431,076 um2
     - sign-off goal
   * - size
     - 64,000 planned, at most 1.5 times
     - 71,359 cells without buffers and ties (75,011 synthesized), 14,506 registers
     - 71,359 cells without buffers and ties (75,011 synthesized), 14,506 registers
     - sign-off size
   * - DRC on the filled GDS
     - clean
     - 0
     - 0
     - sign-off drc
   * - LVS
     - clean
     - 26 of 26
     - 26 of 26
     - sign-off lvs
   * - antenna at the pads (not checked by sign-off)
     - 200, or 20,000 with a pad diode
     - 79.9 on c2p nets, 9,333 on input bond pads
     - 79.0 on c2p nets, 9,333 on input bond pads
     - own check
   * - bench on the synthesized and final netlists
     - every run from every start
     - 24 of 24
     - 24 of 24
     - sign-off gatesim
   * - BIST on the final netlist, with the layout's delays
     - every macro flagged alone, 5,131 cycles
     - 4 of 4 at each of zero delay, slow and fast
     - 4 of 4 at each of zero delay, slow and fast; 5,131 cycles
     - make bist-netlist-sim
   * - coverage
     - 90% of lines and branches
     - 98.8% lines, 97.4% branches
     - 98.8% lines, 97.4% branches (main bench alone 98.8% and 97.3%)
     - sign-off coverage
   * - mutants, with the extra benches
     - 26 of 30, and 14 of 20 in control logic
     - 21 of 30 (open), 14 of 20
     - 27 of 30, 15 of 20 (same draw as 1.1)
     - sign-off mutants
   * - mutants, main bench alone (what a release counts)
     - 26 of 30, 14 of 20
     - 19 of 30, 12 of 20
     - 19 of 30, 12 of 20
     - sign-off mutants without the extra benches; ``--release``
   * - flow's parasitics against sign-off's
     - setup and hold within 50 ps, slew within 5%
     - 11 of 12 figures; slow func setup 86 ps apart
     - 12 of 12 figures, every one 0 ps and 0.0% apart
     - own check
   * - the main bench's twelve runs in Verilator
     - 40 s (sign-off's guidance)
     - 75.6 s
     - 73 s
     - sign-off bench note

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

- The reset nets of 1.1 are reported (plan, Reset distribution): ``dp_rst_n`` reached 13,606 reset pins through up to 30 buffers and ``rst_n_core`` 824 through up to 46, with 5.8 and 6.7 ns of insertion at the slow corner, and ``scan_en`` 14,631 loads through up to 34.
- The reset distribution is designed in the plan (Reset distribution) and built by ``flow/reset_tree.tcl`` in the placement stage: the sources move next to the ``rst_n`` pad, and every net with 200 or more reset pins, ``scan_en`` and the two reset pads get trees found by query, with buf_16 trunks on Metal4 and Metal5, leaves of eight pins and a bounded stage count. Every tree cell and net is dont_touch, so no later repair rebuilds a chain. On the release layout the two distribution trees have 8 to 10 stages and 1.965 and 1.951 ns of insertion, and ``scan_en`` 9 to 10 stages.
- The own check ``make check-reset-insertion``, in ``make signoff`` and seen to fail on its bad inputs, holds that cap and recovery and removal in every mode and corner. ``make check-gate-enables`` gives the worst setup and hold of all 124 gate enables from sign-off's parasitics, in ``make signoff``, in place of 1.1's probe.
- The parasitics comparison passes all 12 figures on the 1.2 layout with its limits unchanged: the routed stages now extract with OpenRCX, the engine and rules that sign-off runs (``flow/extract_rcx.tcl``), since the router's own extraction read a 36-stage lane path 0.13 ns late.
- The testbench's weaknesses (test plan, Runs and Surviving mutants): every bench starts with power-up edges and passes from zeros, all ones and random starts (all 144 runs at seeds 1 to 6); the all-ones failure was traced to the SPI frame registers, which ``spi_cs_n`` high clears and which never saw an edge; the ``bist`` run changes ``test_mode`` with the clock stopped, checked on every change; the scoreboard pairs each buffer half with its own packet and names a missed one; the eight gates of 1.0 have assertions, each seen to fail; the unit benches run in CI against their listed misses.
- Mutant survivors: new runs catch 10, 20, 27 and 106 as aimed, and ``lane3_resets`` also catches 18, 19 and 21; 16, 92 and 99 are proved to change no output (``make mutant-proofs``); 5, 7, 95, 104 and 105 keep their reasons, their proofs undecided (test plan, Surviving mutants). With the extra benches the mutant check passes both bars, so its pending row is gone.
- The bench of release 1.1 (tb/, design.json's bench and the extra benches at 791fce7) passes on 1.2's RTL: ``signoff run signoff/baltrum.toml --only bench,coverage`` in a worktree of the release RTL with those files, bench 16 of 16 and coverage passing, 98.8% of lines and 97.3% of branches on the main bench alone (build/signoff/bench11 of that worktree).
- The whole sign-off of release 1.2 from a clean checkout, record 19, with our own checks and the hand-off items in the same run.

Open after release 1.2
~~~~~~~~~~~~~~~~~~~~~~

- ``signoff run signoff/baltrum.toml --release`` on the release build: ``SIGNOFF FAIL`` on the mutant check alone, 29 checks passed (record 20 of 20). A release counts the main bench alone, which holds the twelve runs that sign-off allows, and there the bars are 19 of 30 and 12 of 20, as for 1.0 and 1.1 (``--only mutants`` without the extra benches, on the release RTL). The runs that catch the rest are extra-bench runs: ``lane3_resets`` (10, 18, 19, 20, 21), ``bist_commit`` (27), the BIST fault bench (28, 29), ``tail_bytes`` (106), ``bist_traffic`` (96) and ``swap_phases`` (108). Folding them into main runs would reach 25 of 30 and 15 of 20 without the BIST fault bench, which binds its fault injector into the SRAM models and cannot join the main bench.
- The main bench's twelve runs take 73 s in Verilator against sign-off's guidance of 40 s, about twice release 1.0's time. The cause is the 124 gate outputs, each a clock of its own to Verilator's scheduler: a profile of the ``contexts`` run shows the same 244,341 time steps as in 1.0 at 2.3 times the instructions each, four fifths of the increase in computing triggers and testing each domain's guard in every pass, and the rest in the gate cell's table model that sign-off generates from Liberty. Copying ``spi_miso`` only on a change saves 6%. Getting under 40 s needs far fewer gated clocks, which the release keeps.
- CI is just over its aim of 20 minutes: ``bash .ci/run`` passed on a clean clone of c45047a with an empty HOME in 21 minutes 8 seconds, on this machine with nothing else running. The mutant check is 15.6 minutes of it (938 s on 15 threads), because it reruns the benches for every mutant and the main bench alone takes about 75 s; the unit benches add about 2 minutes.

Left out by sign-off
~~~~~~~~~~~~~~~~~~~~

- Antenna at the pads: sign-off does not check the inputs of ``sg13g2_IOPadOut16mA`` and of the bond pads, for want of ANTENNAGATEAREA in their LEF. Our own ``check-pad-antenna`` bounds each of those nets against the gate area that the kit's I/O netlist gives.
- The kit's extra DRC rules (``decks.extra_rules = false`` in the whole run): they passed on 1.1's GDS (``make extra-drc``, its own output folder) and were not run on 1.2's.
- Glitch power: activity comes from a simulation without cell delays, so glitches are not in the power figure.
- The pads' own current in IR, and the I/O supplies IOVDD and IOVSS: not analysed.
- The rtl check rests 117 of 45,198 compare points (the access correlators' agreement sums) on 20,000 random cycles, not on a full proof. The flow's own equivalence check in CI covers the placed netlist.
- Spacing of the clock trunk's non-default rule: sign-off's routing check holds such nets to the LEF's spacing only.
- Also noted: the router's checker skips some LEF58_ENCLOSURE rules, crossings takes the listed schemes on trust, and exceptions inside one clock rest on the plan's proofs and the bench's assertions.

Known misses and weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ``rst_n`` pad's own net to the two synchronizer flops reads 3.895 ns at the slow corner, above 3.5 ns. Almost all of it is hold padding that removal needs: the constraints take ``rst_n`` against ``clk`` at its pin, so at the fast corner it must arrive about 1.2 ns after the pin at flops that see the clock 1.1 ns late, and the delay cells take about twice that at the slow corner. The cap is held on the distribution's sources, as the architecture defines them, and this net is reported beside them. Taking the release of ``rst_n`` at its own synchronizer out of the removal check, which the synchronizer makes safe, would end the padding, and is left for a later release.
- The lane_demod unit bench keeps one listed miss under Verilator, ``le2m_late_mirror`` at ``CORR_PHASES`` = 6 (not the chip's size), where no LE weight separates true and false windows. At the chip's size the weight of 54 sits 4 above the highest false window seen and 4 below the lowest true one, a thin margin (plan, lane section).
- In the simulator in four states, ``8dpsk_flat_up`` has one symbol error on the first EDR sync symbol, a listed miss.
- 8DPSK at the smallest signal: in probe runs the RTL made about one symbol error in 2,000 at amplitude 12 and 20 dB, against the 1e-4 that the plan's lane section gives, and some lanes' largest decision errors came within 1 to 10 codes of the 256-code margin (test plan, Release 1.2). No packet of the benches was lost to it.
- A ``HOP_COMMIT`` written up to the last cycle of a BIST run loses its instant, which the interface specification now states (Where requests meet); the host rewrites word 12 after BIST anyway.
- The power check's run of the workload on the final netlist finds its peak window 57 ns later at the start and 26 ns earlier at the end than the RTL bench's run, where 1.1's runs agreed. The cause is in the bench. The cell models that sign-off generates for a netlist load each flop's D input once at time zero, and since the power-up edges leave ``rst_n`` high until an eighth of a period, ``rf_clk``'s flop can take a value decoded from the unreset start of the frame counter, so the pin rises at 0 ns from zeros and from 5 in 32 random starts. Each radio model draws a random value 2 ns after every ``rf_clk`` rise, from the one random stream that the whole bench shares, so the extra rise shifts every later draw (SPI delays, contexts, packets, noise) and with them the window. From 1.042 ns, when ``rst_n`` falls, every pin of the chip behaves alike in both cases, and a radio model that ignores rises before 1 ns gives the RTL's window exactly. Every run passes, and the supply reports take the window that the IR analysis counted. Giving the radio models a random generator of their own, or ignoring ``rf_clk`` before reset, would end it, and is left for a later release.
- The power-up edges hold ``test_mode`` high for the first quarter period, before the clock starts, so that the bypass muxes give the core and datapath resets an edge in a two-state simulator. The integration notes keep ``test_mode`` low at bring-up, which silicon needs, since its resets act on their level. With these edges the three gates that are also open during reset (scheduler, channel quality, context manager) no longer need that term, as a copy of the RTL without it passed every run; the release keeps it.
- The lane gate's assertion does not name the drain counter, so a lost drain term shows only on the frequency loop's assertion (test plan, Clock gating).
- The BIST fault bench still changes ``test_mode`` with ``clk`` running in its pin runs; it is also the hand-off netlist simulation, and the main bench checks the rule.
- The hand-off timing model covers functional mode only, with single-cycle arcs where the constraints have exceptions (doc/integration.rst).
- CI runs the unit benches from zeros only; from all ones and from random starts they were run once each, with the same result.

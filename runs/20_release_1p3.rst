Release 1.3: the release bars on the main bench, the rst_n pad net without padding
==================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``7d0ef54`` with an empty build folder (record 20). It built the
layout to a filled, sealed GDS in 15 minutes after synthesis, ran the whole
sign-off in about 101 minutes and then our own checks and the hand-off items
in about 17, all in one make call: 2 hours 14 minutes of wall time, at most
10.9 GB resident. The sign-off ended in ``SIGNOFF PASS``: 29 checks passed,
and frozen, rebuilt, levels, faults and record had nothing to judge (a
recording run does not judge the record). Our own checks and the hand-off
items all passed, and make exited with status 0. ``runs/signoff.csv`` holds
the run's figures and ``signoff_excerpt.txt`` its report lines;
``runs/layout.png`` is the picture of its GDS.

The machine that held this build was replaced before
``signoff run signoff/baltrum.toml --release`` had finished on it, so that
run left no result. The same make call was therefore repeated on the new
machine, again in a fresh clone of ``7d0ef54`` with an empty build folder:
it ended in ``SIGNOFF PASS`` with the same 29 checks, our own checks and the
hand-off items all passed, and make exited with status 0, in 1 hour
11 minutes of wall time (sign-off 55 minutes; at most 11.0 GB resident)
with nothing else but the kit's extra DRC rules running. Its
``runs/signoff.csv`` is byte for byte the one of the first run, and its
layout picture is the same file, so every figure below holds for both. The
release check and the extra DRC rules ran on the repeat's build.

What the release changes
------------------------

The RTL, pinout, frozen outline, floorplan and the 124 clock gates are those
of release 1.2. The changes are in the bench, the constraints and the
placement stage:

- The main bench holds every scenario that caught a mutant only in an extra
  bench: ``packet_types`` with ``tail_bytes``, ``spi_resets`` with
  ``lane3_resets``, ``bist`` with ``bist_commit`` and ``bist_traffic``, and
  ``boundary_syncs`` with ``swap_phases``, each after a scenario change that
  stops the host's drain. Only ``gfsk_drift`` and ``dpsk_weak`` stay in the
  extra bench (test plan, Extra benches).
- The bench's own SRAM models, named by each ``[[macro]]``, take timed faults
  from plusargs and behave like the kit's models without them (unit bench
  ``sram_model``: 100,000 random cycles, 0 differences). The main ``bist``
  run ends with seven BIST runs against seven faulty memories, each required
  to flag that memory alone (test plan, Faulty memories in the main bench).
- The radio models change their words at falling edges of ``clk`` and draw
  from random streams of their own, so the workload's peak window no longer
  depends on the start values; the supply reports again require the RTL
  bench's window, with a shifted-window case that fails.
- ``constraints/func.sdc`` takes the release of ``rst_n`` at its two
  synchronizer flops out of the functional removal check (a late release
  there costs one cycle at most). The placement stage builds a fixed chain
  of five delay cells from the pad to those flops in place of the repair
  padding, for the removal that shift and capture still time, and
  ``make check-reset-insertion`` holds the 3.5 ns cap on the ``rst_n`` pad
  net as well. ``spi_resets`` releases ``rst_n`` at eight phases of ``clk``
  and requires 3 or 4 ``clk`` rises to the first ``rctl_clk`` rise.

Sign-off (record 20)
--------------------

=====================  ==========================  ==========================
figure                 release 1.2, record 19      release 1.3, record 20
=====================  ==========================  ==========================
setup slack            +0.669 ns                   +0.665 ns
hold slack             +0.099 ns                   +0.090 ns
power, peak window     20.37 mW                    20.07 mW (-1.5%)
peak window            RTL bench's                 869,950 to 1,264,350 ns, the RTL bench's
wire length            (runs/19)                   4,650,840 um
exceptions             23                          24 (15,139 endpoints)
bench                  12 runs, 73 s               12 runs, 70 s (45 s in the repeat)
coverage, main bench   98.8% lines, 97.3% branch   98.9% lines, 97.5% branches
mutants, main bench    19 of 30, 12 of 20          27 of 30, 15 of 20
gatesim                24 of 24                    24 of 24
LVS                    26 of 26                    26 of 26
DRC                    0                           0 (extra rules not run here)
rtl                    117 of 45,198 points        110 of 44,628 points on 20,000
                       on random cycles            random cycles
=====================  ==========================  ==========================

The bench note gives the wall time of the twelve runs, so it depends on
what else the machine runs: 70 s in the first run, which shared the machine
with other runs, and 45 s in the repeat, beside the extra DRC rules on two
threads, and 51 s in the release check below. All miss sign-off's guidance of 40 s.

The mutant survivors on the main bench alone are 5, 7 and 16 over all
modules and 92, 95, 99, 104 and 105 in control logic (test plan, Surviving
mutants).

Own checks and hand-off (record 20)
-----------------------------------

- Parasitics comparison: 12 of 12 figures within 0.05 ns and 5%.
- Reset insertion: ``dp_rst_n`` 1.941 ns (9 to 10 stages), ``rst_n_core``
  1.949 ns (8 to 10), ``rst_n`` pad net 3.049 ns (5 stages), all under the
  3.5 ns cap; ``spi_cs_n`` 2.889 ns (not capped, under 200 pins). Worst
  reset recovery +5.166 ns (slow, func), removal +0.564 ns (fast, shift);
  ``rst_n`` at its synchronizer +0.237 ns (fast) and +0.685 ns (slow) in
  shift and capture; ``spi_cs_n`` recovery +6.080 ns and removal +4.033 ns
  (slow, func).
- Gate enables: +2.272 ns setup (slow, func), +0.311 ns hold (fast).
- Clock insertion 2.310 ns, skew 0.253 ns, trunk width passes.
- Utilization 55.68%, scan shift on 6 chains, review paths, pad antenna and
  reset-x pass.
- Supply: static IR at peak 0.065% on VDD and VSS, at 1.25 times peak
  0.082% on VDD and 0.081% on VSS against 2%; EM at 1.25 times peak 0.092
  (VDD) and 0.097 (VSS) of the DC limit on rings, straps, rails and vias and
  0.228 and 0.158 in standard cells' pins, against 0.6; EM at peak worst
  0.183 (VDD) and 0.127 (VSS), both on Metal1 inside a cell's pin, against
  0.48. Figures from the repeat run's reports.
- Pinout: 58 pads, equal to doc/pinout.rst.
- BIST on the final netlist: 4 of 4 runs at zero delay and at the slow and
  fast corners.
- Views built (build/baltrum/views).

The kit's extra DRC rules
-------------------------

``signoff run signoff/baltrum_extra_drc.toml --only drc --out
build/signoff/extra_drc -j 2`` (what ``make extra-drc`` runs) on the repeat's
GDS passed in 148 minutes: 863 KLayout rules, 0 counted markers, the GDS
equal to the routed database in wires and cells. As in the whole run, the
713 markers where a bond pad meets its I/O cell lie inside the kit's black
boxes and are not counted. This run did not check density, which the whole
run's drc check judges.

The release check
-----------------

``signoff run signoff/baltrum.toml --release --out build/signoff/release
-j 12`` on the repeat's build ended in ``SIGNOFF PASS`` in 45 minutes
(exit status 0). A release counts the main bench alone: the mutant check
caught 27 of 30 (at least 85% asked) and 15 of 20 in control logic (at
least 70% asked) on the default draw, with the main bench's coverage at
98.9% of lines and 97.5% of branches, and the record check found all 20
figures within their tolerance of runs/signoff.csv. Its report lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  bench        16 of 16 items passed, 51 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  grid         11 of 11 items passed, 90 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  crossings    13 of 13 items passed, 170 s
    PASS  macros       15 of 15 items passed, 185 s
    PASS  parasitics   3 of 3 items passed, 187 s
    PASS  electrical   28 of 28 items passed, 189 s
    PASS  corners      15 of 15 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  slack        63 of 63 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  exceptions   3 of 3 items passed, 362 s
    PASS  constrained  26 of 26 items passed, 363 s
    PASS  clocks       18 of 18 items passed, 363 s
    PASS  sdc          30 of 30 items passed, 364 s
    PASS  routing      6 of 6 items passed, 1029 s
    PASS  drc          3 of 3 items passed, 1664 s
    PASS  power        4 of 4 items passed, 1854 s
    PASS  ir           2 of 2 items passed, 2062 s
    PASS  gatesim      24 of 24 items passed, 2085 s
    PASS  mutants      2 of 2 items passed, 2338 s
    PASS  lvs          26 of 26 items passed, 2704 s
    PASS  rtl          7 of 7 items passed, 2719 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS baltrum: 30 passed; not applicable: frozen, rebuilt, levels, faults

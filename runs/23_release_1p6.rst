Release 1.6: the pad straps mended
==================================

Release 1.5's layout broke three of the kit's rules where the flow's supply
straps meet the pad cells, and the whole sign-off did not show it, since its
DRC counts nothing inside the kit's pad cells:

- TV2.a and TV2.b (SG13G2 Layout Rules, section 5.24, TopVia2 width 0.9 um,
  space 1.06 um): at each of the five VDD pads the VDD strap ended on the
  pad's ``vdd`` rail and put a TopVia2 array of its own there, over the
  pad's own TopVia2 array under the pad's TopMetal2, so cuts overlapped and
  merged.
- TM2.bR (section 5.25, recommended: 5.0 um beside a TopMetal2 line wider
  than 5.0 um where the two run side by side for more than 50.0 um): on the
  west and east sides a 12 um VDD strap ran 4 um beside the ring's 20 um VSS
  pad connection over about 60 um, at (330.58, 1262.00) and (2393.46,
  1578.00) um.

``1161033`` mends both in ``flow/3_pdn.tcl`` and ``flow/config.tcl``. A strap
on TopMetal2 whose end lies on the pad's own TopMetal2 of the same pin joins
it by overlap and gets no cuts there (the log names the five VDD pads), and
the clearance beside a strap is 5 um instead of 3.5 um. Four IR feed points in
``signoff/baltrum.toml`` moved by 1 um with the straps. Nothing else changed:
the RTL, constraints, floorplan and every other stage's settings are those of
release 1.5.

``92b4a25`` adds our own check of that band, ``make check-pad-ring-drc``
(doc/own_checks.rst, Pad ring DRC): the kit's main and maximal decks on the
band between the pad cells and the core, cut out of the GDS, and TM2.bR
measured there, since the deck's own line for it stayed silent on both bad
layouts. ``86e2a34`` reads the maximal deck's end from its own closing line;
the first run on the mended GDS had found nothing in the band but failed on
a completion line that ``run_drc.py`` does not write.

The run
-------

The build folder was empty at the start of the session (a new machine).
``make gds THREADS=8`` of the flow as committed at ``1161033`` made the
layout, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at ``92b4a25``
then ran the whole sign-off of ``signoff/baltrum.toml`` on it, our own
checks and the hand-off items; the own checks ran with the script of
``86e2a34``. This was the working clone, not a fresh one; its tree was clean
at each commit named.

Sign-off ended in ``SIGNOFF PASS``: 29 checks passed; frozen, rebuilt,
levels, faults and record had nothing to judge (runs/signoff_excerpt.txt)::

    PASS  drc          3 of 3 items passed, 1784 s
    PASS  ir           2 of 2 items passed, 2199 s
    PASS  gatesim      24 of 24 items passed, 3442 s
    PASS  lvs          26 of 26 items passed, 3809 s
    PASS  rtl          7 of 7 items passed, 4308 s
    PASS  mutants      2 of 2 items passed, 4346 s
    SIGNOFF PASS baltrum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 18 figures that ``--record`` writes to runs/signoff.csv came out equal,
at the precision it keeps, to record 22's, so that file is unchanged. The
routed DEF's ``COMPONENTS`` and ``NETS`` sections are byte for byte those of
release 1.5's flow rebuilt here at ``1b73f89``; only ``SPECIALNETS`` differs,
by the straps and their cuts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (record 22)
     - release 1.6 (record 23)
   * - synthesized cells, registers
     - 77,566, 14,716
     - 77,566, 14,716
   * - setup, slow corner; hold, fast corner
     - +0.503 ns; +0.102 ns
     - +0.503 ns; +0.102 ns
   * - power over the peak window
     - 20.85 mW
     - 20.85 mW
   * - IR drop at peak (VDD, VSS)
     - 0.079%
     - 0.080%, 0.072%
   * - supply EM at peak, cell pins (VDD, VSS)
     - 0.106, 0.101
     - 0.106, 0.101
   * - utilization, placed (own check) and routed (sign-off)
     - 56.61%, 58.63%
     - 56.61%, 58.63%
   * - coverage, main bench alone
     - 98.7%, 97.3%
     - 98.7%, 97.3%
   * - DRC, LVS
     - 0, 26 of 26
     - 0, 26 of 26
   * - pad ring DRC (own check), markers in the band
     - TV2.a 180, TV2.b 180 (main deck), TM2.bR 2
     - 0, TM2.bR 0

Every own check passed, and so did every hand-off item (views, supply
reports, pinout, BIST on the final netlist, the picture); make exited 0 in
1 hour 56 minutes, the whole sign-off taking 72 minutes of it. The own checks'
figures are those of release 1.5 but for the pad ring: clock insertion 2.545
ns and skew 0.248 ns; gate enables +1.844 ns setup (slow) and +0.300 ns hold
(fast) over 124 gates; reset trees 2.118 and 1.936 ns, the ``rst_n`` pad net
3.056 ns; supply EM at peak 0.106 (VDD) and 0.101 (VSS) in cell pins; placed
utilization 56.61%; six scan chains of 2,452 and 2,453 flops; at 1.25 times
peak 0.100% IR drop on VDD and 0.117 of the DC limit on the grid (0.133 in
cell pins).

The picture ``runs/pad_strap_west_1p6.png`` shows the west VDD pad's straps
on TopMetal1, TopVia2 and TopMetal2 (270 to 385 um by 1,215 to 1,320 um,
``scripts/gds_picture.py`` with ``box`` and ``layers``), and
``runs/pad_strap_west_1p5.png`` the same window of release 1.5's GDS, where
the VDD strap's own cut array lies over the pad's.

Pad ring DRC
------------

In the own checks of the run above, ``make check-pad-ring-drc`` ran the
main deck and the maximal deck on the band (260 to 380 um from the die edge
on every side, with a 10 um margin) and passed::

    pad-ring-drc: measured TM2.bR (space 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um) on 197 TopMetal2 shapes
    pad-ring-drc: PASS 0 markers in the band (main, sg13g2_maximal)

The 14,832 markers of both decks, under 62 rules, lie wholly in the margin,
where the cut slices the pad cells' inner parts and the core's edge; the
check lists them by rule and does not judge them. ``run_drc.py`` took
1,921 s, nearly all of it the maximal deck on one core. An earlier run of the
same GDS at ``92b4a25`` gave the same counts and failed only on the
completion line (above).

On release 1.5's layout, rebuilt here at ``1b73f89`` before the mend, the
main deck reported 180 TV2.a and 180 TV2.b markers in the band, all over the
five VDD pads' rails, and the measurement found TM2.bR at the two places
above. The maximal deck was stopped unfinished there.

The release check
-----------------

``signoff run signoff/baltrum.toml --release --out build/signoff/release -j 8``
on the same build, at ``86e2a34``, ended in ``SIGNOFF PASS`` after 68
minutes; it ran beside the own checks and hand-off items of the make call
above for its first 45 minutes. 30 checks passed, the mutant check 27 of 30
and 15 of 20 on the main bench alone with the same survivors as release 1.5
(4, 6 and 16 over all modules; 92, 95, 99, 104 and 105 in control logic),
and the record check 20 of 20 figures within their tolerance of
runs/signoff.csv. Its bench runs took 58 s under that load::

    PASS  mutants      2 of 2 items passed, 4033 s
    PASS  rtl          7 of 7 items passed, 4085 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS baltrum: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run or open
---------------

- The kit's extra rules over the whole chip (``make extra-drc``, over an
  hour) were not run on the 1.6 GDS. The band that the mend touches is run
  with the maximal deck by the pad ring check.
- The pad ring check covers the band only. A fault elsewhere that lies
  inside a kit cell, such as an SRAM, is not looked for by it.
- The main bench's twelve runs took 48 s of Verilator time under load in the
  whole run and 58 s in the release check, against sign-off's guidance of
  40 s.
- Open as in release 1.5: routed utilization 58.63% over our 58% band; the
  Classic sync after a packet's end untested; the held DPSK path at +-40 ppm
  only at unit level; the ``spi_miso`` delay after ``rst_n`` falls untimed;
  ``make mutant-proofs`` not rerun.

Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran twice, each time in a
fresh clone with an empty build folder. The first run (A) built commit
``93de003``, the RTL of records 12 and 13 with the core outline frozen. While
it ran, the new bench run ``boundary_syncs`` found a fault in the lane (a
sync reported in the cycle of a swap was taken for the incoming link), and
commit ``90de2d1`` mended it. The second run (B) built that commit. Both
ended in ``SIGNOFF OPEN``: 28 checks passed and only the mutant check, which
is on the pending list, did not. Run B is the signed-off layout of this
repository, and ``runs/signoff.csv`` holds its figures. Its report lines are
in ``signoff_excerpt.txt``.

Each run took a little over two hours. In run B synthesis took under a
minute, the layout to the ECO stage 4 minutes, the GDS with seal ring and fill
18 minutes (the kit's fill script alone 10), and the sign-off 107 minutes,
the rtl check being the last to finish.

What the runs show
------------------

================================  ================  ================  ==========
figure                            A (93de003)       B (90de2d1)       limit
================================  ================  ================  ==========
setup slack, func, slow           +0.784 ns         +0.669 ns         >= 0
hold slack, worst                 +0.116 ns         +0.087 ns         >= 0
  (mode and corner)               shift, fast       shift/capture,
                                                    fast
synthesized cells                 74,029            73,768            96,000
placed cells                      86,123            84,728            \
power over the peak window        65.37 mW          64.67 mW          \
IR drop, VDD                      0.238%            0.232% (2.51 mV)  1.6%
DRC markers                       0                 0                 0
LVS                               26 of 26          26 of 26          all
gate simulation                   20 of 20          24 of 24          all
coverage, lines / branches        98.8% / 97.6%     98.8% / 97.6%     90%
mutants, all / control            21 / 11 of 30/20  21 / 12 of 30/20  26 / 14
router violations                 0                 0                 0
================================  ================  ================  ==========

The rtl check passed for the first time, since the layout was synthesized
from the RTL it is compared with. It notes that 123 of 44,882 compare points
(the agreement sums of the access correlators) rest on 20,000 random cycles
and not on a full proof. DRC found no marker with our own Metal2 to Metal5
fill (record 12), and LVS passed on the GDS with that fill, which record 12
had left unchecked. Run B has 12 bench runs, so its gate simulation has 24
items.

Run B's setup slack is 0.115 ns lower than A's. A's worst path ran from
packet buffer 1's read data to its output register, and B's runs between two
stages of lane 1's phase extraction (``stage[1][24]`` to ``stage[2][24]``),
with the worst SRAM read path at +0.675 ns (below). Synthesis gave 261 fewer
cells for B, so placement and tree differ throughout, and slack of this size
moves between such runs. Hold is worst in shift and capture at the fast
corner, from ``rf3_d[4]`` into lane 3's capture register, and in func at the
fast corner (+0.087 ns) into the hop-map memory's data input.

Our own checks
--------------

The run's ``make -k checks`` used the scripts of its own commit, whose supply
EM check still could not match most of the IR tables' resistors (below). The
checks of commit ``0ed2bf3`` were then run on build B with ``make -k checks
SIGNOFF_OUT=... CHECKS_FLOW=...``, and all passed:

==========================  =========================================  ==========
check                       result on B                                limit
==========================  =========================================  ==========
reset X                     8 outputs known from reset on              \
supply EM                   0.229 of the DC limit on rings, straps,    0.48
                            rails and vias; 0.353 in cell pins
clock insertion from pad    2.073 ns                                   3.5 ns
skew, registers and SRAMs   0.271 ns                                   0.6 ns
trunk width                 2 x minimum or more                        2 x
utilization                 53.92% placed (52.99% frozen netlist)      50 to 58%
scan shift                  6 chains shifted through                   all
SRAM read paths (R13)       +0.675 ns worst (``u_pbuf2``)              >= 0
spi_cs_n recovery (R2)      +5.667 ns over 74 registers                >= 0
spi_cs_n removal (R2)       +3.306 ns                                  >= 0
==========================  =========================================  ==========

Supply EM. The IR step of sign-off 1.6d writes current tables that the
script of record 11 could not read well. On run A's tables 56,095 VDD and
56,388 VSS resistors matched no wire or via. Most of them are resistors that
join two overlapping shapes, or a shape and a cell's pin, on a slant, and
via resistors whose nodes sit on each layer's grid a little outside the
array's cuts. The script now judges a slanted resistor at the narrower
shape that it touches, one inside a standard cell's pin at the layer's least
width, and matches a via resistor to the array nearest its middle. Every
resistor of both rails then matched. Two new bad inputs (a slanted resistor
over the limit and one outside every shape) fail as they should.

Power over the whole run (R9)
-----------------------------

Sign-off takes power over the peak window that the workload prints, 869.8
to 1,264.3 us of the 1,941.4 us run. A second configuration,
``signoff/baltrum_whole_run.toml``, differs only in having no window, and
its power check on build B gave:

===========================  ============  ============
figure                       peak window   whole run
===========================  ============  ============
total                        64.67 mW      61.17 mW
clock tree                   17.25 mW      16.80 mW
sequential cells             40.42 mW      37.94 mW
pads                         5.26 mW       5.14 mW
===========================  ============  ============

The whole run averages 0.946 of the peak window, well above the 0.76 that
the review feared, because the clock tree and the registers draw most of the
power in every phase. The IR drop over the window, 0.232%, would be about
0.219% from the whole run's power.

Not checked
-----------

The own checks of run B were run after it, from a later commit whose
scripts differ from B's only in the supply EM matching and the review-path
report. The rtl check's 123 sampled compare points are not proved. Mutants
stay open (21 of 30 and 12 of 20); the survivors and their reasons are in the
test plan. The kit's extra DRC rules were not run.

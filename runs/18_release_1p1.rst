Release 1.1: clock gating, the whole sign-off from a clean checkout
===================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once in a fresh clone of
commit ``791fce7`` with an empty build folder. It built the layout to a
filled, sealed GDS in 18 minutes, ran the whole sign-off in 106 minutes and
then our own checks and the hand-off items in 12, all in the same make call.
The sign-off ended in ``SIGNOFF OPEN``: 28 checks passed, and only the mutant
bar over all modules, which is on the pending list, did not. Every own check
and hand-off item passed except the parasitics comparison, which found one of
its twelve figures 86 ps apart against a limit of 50 ps (below), so the make
call exited 1. ``runs/signoff.csv`` holds the run's figures and
``signoff_excerpt.txt`` its report lines. This build is release 1.1, and
``runs/layout.png`` is the picture of its GDS. Its routed DEF is byte for byte
the one that the working tree had built from the same flow and RTL (commit
``80917fb``) at the same thread count.

The release keeps the outline, pads, pinout and floorplan of 1.0 and its
locked testbench, which passed unchanged.

What changed since 1.0, step by step
------------------------------------

**The flow's parasitics** (record 16, commits ``84a6f75`` and ``54a6044``).
Our extraction took Via1 to Via4 at 2 ohm where the LEF and sign-off take 20,
used nominal capacitance at both corners where sign-off scales by 1.12 and
0.88, and loaded each port net with its bond-pad metal. ``set_rc`` now reads
the via resistances from the LEF, the capacitance is scaled by corner, and the
port nets are read back unloaded. On the 1.0 layout all twelve figures of the
comparison then agreed within 20 ps and 1.3%, and the ECO's slew and load
margin went from 20% to 10% and its hold margin from 0.1 to 0.05 ns. The
scan-in hold estimate stayed at 1.2 ns.

**Where the power went** (doc/power_by_unit.rst, plan, Where the power goes).
Nine tenths of 1.0's 65.06 mW was clocking: 17.62 mW in the tree and 39.72 mW
at register clock pins, with about 10,300 registers clocked in every cycle
while a lane takes one sample in ten cycles. The plan derived a saving of at
most 47.6 mW from five gate groups and set the target at 52.0 mW.

**Clock gates** (commit ``3da3079``, plan, Clock gating for release 1.1).
116 gates were added to the eight of 1.0, each a ``clock_gate`` instance with
its test enable on ``scan_en`` and an enable read from the load selects of its
registers, and each with an assertion that every load select implies the
enable (test plan, Clock gating). It was judged at the clock tree and on two
routed layouts first (record 17).

**The four-state 8DPSK failure** (commit ``ec3b366``). The lane unit case
``8dpsk_flat_up`` failed in the four-state simulator with 18 symbol errors.
Replayed in Verilator, the same packet failed the same way, so the cause was
in the RTL. Half a sample off the grid, the GFSK timing loop had left the
centre sample 1.5 samples late, the sync steps then rounded to neighbouring
octants, and ``symbol_decide`` measured the timing fraction only on pairs of
exactly opposite octants, so it never measured it. A pair now counts as
opposite when its two rotations sum to less than pi/8 (plan, lane section,
The four-state 8DPSK failure). One error remains, on the first EDR sync
symbol, and the case stays a listed miss in four states.

**Metal fill** (commit ``4330178``). The kit's extra DRC rules on the 1.0 GDS
found 1,562 fill width and space markers (``MxFil.a1``, ``MxFil.b``), at
notches that a wire's keep-out cut into fill squares. Our fill now keeps only
rectangles of at least 1 um, none closer than 0.42 um to another, and checks
that in the script.

What the run shows
------------------

================================  ==================  ==================  ==========
figure                            release 1.0         release 1.1         limit
                                  (record 15,         (record 18,
                                  ``1fab253``)        ``791fce7``)
================================  ==================  ==================  ==========
power over the peak window        65.06 mW            19.95 mW            52.0 mW
  clock tree                      17.62 mW            5.59 mW             \
  registers                       40.41 mW            7.33 mW             \
  logic                           1.76 mW             1.76 mW             \
  pads and SRAM macros            5.28 mW             5.28 mW             \
setup slack, func, slow           +0.788 ns           +0.548 ns           >= 0
  (path)                          SRAM read           reset recovery
hold slack, worst                 +0.095 ns           +0.083 ns           >= 0
  (mode and corner)               shift and capture,  shift and capture,
                                  fast                fast
IR drop at peak, VDD / VSS        0.264% / 0.223%     0.078% / 0.066%     1.6%
synthesized cells (sign-off)      73,896              75,011              96,000
registers                         14,458              14,506              \
placed cells                      85,821              87,162              \
utilization, placed (own check)   54.06%              54.39%              50 to 58%
wire length                       4.520 m             4.534 m             \
clock gates                       8                   124                 \
DRC markers                       0                   0                   0
LVS                               26 of 26            26 of 26            all
gate simulation                   24 of 24            24 of 24            all
coverage, lines / branches        98.9% / 97.7%       98.8% / 97.4%       90%
mutants, all / control            23 / 14             21 / 14             26 / 14
rtl check, sampled points         112 of 45,130       117 of 44,946       \
================================  ==================  ==================  ==========

The worst setup path is now the recovery of ``u_mbist/collar_start`` from the
reset synchronizer, through 48 buffers that the repair strung along the reset
net; the worst ordinary setup path is still an SRAM read (+0.651 ns, packet
buffer 2). The gates' enables are timed by sign-off as the setup and hold
checks of the gate cells' enable pins, inside its setup and hold items. With
sign-off's SPEF in the router's timer, all 124 were met, the worst setup by
+1.352 ns at the slow corner (lane 2's lane gate, enabled from the host
registers) and the worst hold by +0.317 ns at the fast corner (lane 2's NCO
table gate). That reading is a probe of our own, not kept as a script.

Power by unit, release 1.0 against 1.1, from the two sign-off power runs
(doc/power_by_unit.rst and doc/power_by_unit_1p1.rst); each row sums the four
lanes where a lane has the unit:

===================================================  =========  ==============  ==============
unit                                                 registers  1.0 total (mW)  1.1 total (mW)
===================================================  =========  ==============  ==============
lane control                                         2,829      16.03           1.49
lane decisions and loops                             1,936      10.18           2.30
scheduler, channel quality, context manager          1,367      7.87            0.57
bit units and FEC decoders                           1,196      6.70            0.83
access correlators outside the history               1,120      6.52            2.47
lane sample pipelines                                1,084      6.37            2.23
access correlator histories                          4,048      1.10            1.15
SRAM wrapper output registers                        320        1.95            2.19
BIST controller and collars                          284        1.67            0.47
host registers, SPI, radio control, clock and reset  323        1.30            0.87
pads and SRAM macros                                 \          5.38            5.39
all units                                            14,507     65.06           19.95
===================================================  =========  ==============  ==============

The clock tree grew from 2,608 cells to 3,066 with the gates, but its power
fell from 17.62 to 5.59 mW, because most leaves now switch only when their
gate opens: the leaves draw 3.34 mW against 13.50, the trunk and branches
2.26 mW against 4.12. The SRAM wrappers' output registers load in every cycle
and stay on the free clock by the plan's rules, so they are the largest single
row left.

Our own checks
--------------

================================  =========================================  ==========
check                             result                                     limit
================================  =========================================  ==========
reset X                           8 outputs known from reset on              \
supply EM at peak                 0.070 of the DC limit on rings, straps,    0.48
                                  rails and vias (VDD Metal1 rail); 0.172
                                  in cell pins (VSS)
clock insertion from pad          2.235 ns                                   3.5 ns
skew, registers and SRAMs         0.238 ns, 124 gates, 13,775 of 14,391      0.6 ns
                                  sinks behind one
trunk width                       2 x minimum or more                        2 x
utilization                       54.39% placed                              50 to 58%
scan shift                        6 chains shifted through (2,417 and        all
                                  2,418 flops)
SRAM read paths (R13)             +0.651 ns worst (``u_pbuf2``)              >= 0
spi_cs_n recovery (R2)            +5.126 ns over 74 registers                >= 0
spi_cs_n removal (R2)             +4.764 ns                                  >= 0
antenna at the pads               79.9 on ``c2p`` nets (limit 200),          see left
                                  9,333 on input bond pads (limit 20,000
                                  with the pad's diodes)
parasitics comparison             11 of 12 figures within limits; slow       50 ps, 5%
                                  func setup 86 ps apart (FAIL)
================================  =========================================  ==========

The parasitics comparison on the release layout, flow minus sign-off::

    slow_func    setup    0.5454   0.4590 -0.0864
    slow_func    hold     0.3334   0.3444 +0.0110
    slow_func    slew     0.7929   0.7945    +0.2%
    fast_func    hold     0.1080   0.1109 +0.0029
    fast_shift   hold     0.0795   0.0948 +0.0153
    compare-parasitics: slow_func: worst setup differs by -0.0864 ns (at most 0.05)
    compare-parasitics: FAIL, 1 of 12 figures apart

The miss is the difference that record 16 left, in a place where it now
shows. Our extraction gives short nets 0.16 to 0.4 fF more than sign-off's,
which costs a picosecond or two a stage. On the 1.0 layout the worst setup
path was an SRAM read with few stages, and it agreed within 5 ps. On 1.1 the
worst path is the reset recovery above, 48 buffers in a row on short nets:
the stage delays differ by 1.8 ps on average, 88 ps in all, and the capture
clock agrees. The SRAM read paths that follow it agree within 6 ps, and over
all 44,643 endpoints the flow reads from 136 ps low to 101 ps high, median 14
ps low. The error is on the safe side, since the flow sees less slack than
sign-off. No RC setting from the kit's figures removes it, so the check's
limit stays and the miss is listed. The 48-buffer chain itself is a weakness
of the flow's reset buffering that this release leaves.

Hand-off items
--------------

IR and EM at 1.25 times peak (``make supply-reports``), scaled from the run's
own static analysis over the peak window of 869.8 to 1,264.3 us of the
workload run::

    supply-ir: PASS, worst 0.098% on VDD at 1.25 x peak, limit 2%
    supply-em: PASS, worst 0.087 of the DC limit on rings, straps, rails and vias at 1.25 x peak, limit 0.6

==========================  =============  ===============  =======
figure                      at peak        at 1.25 x peak   limit
==========================  =============  ===============  =======
IR drop, VDD                0.078%         0.098%           2%
IR drop, VSS                0.066%         0.083%           2%
EM, rings, straps, vias     0.070 / 0.068  0.087 / 0.085    0.6
(VDD / VSS)
EM, cell pins (VDD / VSS)   0.128 / 0.172  0.159 / 0.215    0.6
==========================  =============  ===============  =======

The pinout check passed with 58 pads and ``doc/pinout.rst`` unchanged. BIST
on the final netlist (``make bist-netlist-sim``) passed all twelve runs, four
each at zero delay and with the slow and fast corners' SDF, with every
faulty memory flagged and the runs ending 5,131 or 5,132 cycles after their
start, as in 1.0. The views were written as for 1.0.

Mutants
-------

Sign-off drew a new set of mutants on the new RTL and caught 21 of 30 over
all modules and 14 of 20 in control logic (19 and 12 on the main bench
alone). The gating mutant in the draw (a gate's ``scan_en`` stuck at 0) was
proved equivalent by the tool. The five new survivors are not in the gating
logic, and each, applied by hand to release 1.0's RTL, passes 1.0's bench as
well, so the fall from 23 comes from the draw (test plan, Surviving mutants,
Release 1.1). The testbench is locked for this release, so no test was
added.

Power over the whole workload
-----------------------------

For design review R9, ``signoff run signoff/baltrum_whole_run.toml --only
power`` on the same build, in its own output folder, gave 18.43 mW over the
whole workload run against 19.95 mW over the peak window (0.924 of it; 0.946
in 1.0), so the window still holds the peak.

The kit's extra DRC rules
-------------------------

The kit's extra DRC rules ran on the release GDS from
``signoff/baltrum_extra_drc.toml`` (``--only drc``, its own output folder,
three threads), beside the release check, and passed in 160 minutes::

    PASS  drc          3 of 3 items passed, 9617 s
            note: density was not checked
            note: not counted: 713 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Every deck, the slow front-end deck ``extra0`` among them, gave 0 counted
markers. The fill rules (``MxFil.a1``, ``MxFil.b``) that had 1,562 markers on
release 1.0's GDS now have none. The deck ``extra0`` had not ended on release
1.0's GDS, so this is the first time it was read to the end.

What was not run or failed
--------------------------

- The parasitics comparison failed on one figure, as above.
- The mutant bar over all modules is not met (pending list).
- ``signoff run signoff/baltrum.toml --release`` on this build, in its own
  output folder on 4 threads, ended in ``SIGNOFF FAIL`` after 173 minutes:
  29 checks passed, the record check among them (20 of 20 figures), and the
  mutant check failed on the main bench alone::

      FAIL  mutants      0 of 2 items passed, 10365 s
              fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
              fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF FAIL baltrum (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

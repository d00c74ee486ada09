The flow's parasitics against sign-off's on the 1.0 layout
==========================================================

Release 1.0 made up for a known difference between our extraction and
sign-off's with margins: the ECO's repair kept 20% clear of slew and load
limits, and every scan-in head got delay cells up to an estimated 1.2 ns of
hold. Before release 1.1 changes the RTL, we measured the difference itself.
The routed database of release 1.0 (commit ``1fab253``, the build of record
15) was timed in the router's timer at the slow and fast corners, in
functional and shift mode, once on our own extraction and once on sign-off's
SPEF files of the same layout from record 15's run. Each corner and mode had a
session of its own, set up as sign-off sets up its timing: propagated clocks,
on-chip variation with the constraints' 5% derates, and recovery, removal and
clock-gating checks.

That comparison is now a make target, which takes any routed build and the
sign-off folder that judged it::

    make -j4 compare-parasitics THREADS=1 FLOW_BUILD=<record 15's build>/baltrum \
        COMPARE_SIGNOFF=<record 15's sign-off>/baltrum COMPARE_OUT=<folder>

It fails when the worst setup or hold slack of a corner and mode differs from
sign-off's by more than 50 ps, or the worst slew, as a share of its limit, by
more than 5%. It lists the 20 worst endpoints and slews of sign-off beside the
flow's figures at the same pins, and the scan-in heads in shift mode. It
refuses a sign-off folder that did not judge the build's DEF.

What differed
-------------

Three things set our timing apart from sign-off's.

**Via resistance.** The platform's RC script, which every stage sources, sets
Via1 to Via4 at 2 ohm and the two top vias at 0.4 and 0.22 ohm, a tenth of the
technology LEF's resistance per cut (20, 4 and 2.2 ohm). The values stay in the
database, and our extraction takes its via resistance from there, while
sign-off sets the LEF's values before it extracts. Over the 86,154 nets that
both extract, the resistors added up to 3.35 Mohm in ours against 15.81 Mohm in
sign-off's, and the median net had 16% of sign-off's resistance.

**Corner scaling.** The kit's extraction rules are nominal. Sign-off extracts
once with them and scales the capacitance by 1.12 at the slow corner and 0.88
at the fast one, through the SPEF's capacitance unit, which is about the
spread of the kit's max and min rule sets. We used the nominal values at both
corners. This alone moved the worst slew: we read it 9.1% low at the slow
corner, the error behind record 15's slew miss, and 8.6% high at the fast one.

**Nets to the ports.** Our extraction gives each of the 40 nets between a pad
and its bond pad 1.64 pF, the metal of the two pins, where sign-off's
extraction has no such net and the board's load in the constraints is all
they carry. The input pads behind them slowed down, ``clk`` among them, whose
rise and fall at the root of the tree then drift apart. We read the recovery
path from ``spi_cs_n`` 0.35 ns short in shift mode and the output ports up to
1.9 ns short, and gave the half-cycle path into ``scan_lockup_5_0`` 0.45 ns
too much slack at the fast corner.

The fix is in the flow's RC set-up (``flow/common.tcl``). ``set_rc`` sources
the platform's script and then sets every cut layer to the resistance that
the technology LEF gives it, read from the LEF at run time. The routed design
is extracted once with the nominal rules, written as SPEF without the port
nets, and read back at each corner with the capacitance unit scaled as
sign-off scales it (``rc_capacitance_scale`` in ``flow/config.tcl``). The port
nets are read back with no capacitance. The ECO stage takes its parasitics
this way at both corners, and a session with both corners gives the same worst
figures as the single-corner sessions. With the fix, the resistors add up to
15.75 Mohm and the median net has 99.6% of sign-off's resistance.

Each cause in turn, counted as figures more than 50 ps or 5% apart out of the
12 (setup, hold and slew at two corners in two modes):

===========================================  ==============
RC set-up                                    figures apart
===========================================  ==============
release 1.0                                  8
with the LEF's via resistance                9
and sign-off's corner scaling                6
and no capacitance on the port nets          0
===========================================  ==============

The via resistance alone brought no figure within bounds and pushed the fast
shift hold out (-0.078 ns), because the port nets still set the worst paths
that they touch. Without it, though, every net keeps a fifth of sign-off's
resistance.

Before and after
----------------

Worst figures of each session, in ns, and the worst slew as a share of its
limit. The sign-off column is the router's timer on sign-off's SPEF.

==========  ========  ==========  ==============  ==============
corner      figure    sign-off    flow, 1.0       flow, now
==========  ========  ==========  ==============  ==============
slow func   setup     +0.7859     +0.7695         +0.7828
slow func   hold      +0.3799     +0.3399         +0.3853
slow func   slew      0.6238      0.5672 (-9.1%)  0.6288 (+0.8%)
slow shift  setup     +3.2184     +2.8657         +3.2122
slow shift  hold      +0.3799     +0.3248         +0.3853
fast func   setup     +3.9428     +4.3888         +3.9416
fast func   hold      +0.1157     +0.1255         +0.1167
fast func   slew      0.3226      0.3505 (+8.6%)  0.3184 (-1.3%)
fast shift  setup     +4.2079     +4.0147         +4.1883
fast shift  hold      +0.0913     +0.0894         +0.0957
==========  ========  ==========  ==============  ==============

The slews of shift mode equal those of functional mode. The check failed on
the 1.0 set-up and passes now::

    compare-parasitics: slow_shift: worst hold differs by -0.0551 ns (at most 0.05)
    compare-parasitics: slow_shift: worst slew differs by -9.1% (at most 5.0%)
    compare-parasitics: FAIL, 8 of 12 figures apart
    ...
    compare-parasitics: PASS, 4 corner and mode pairs within 0.05 ns and 5.0%

Over all endpoints, flow minus sign-off, in ns:

=============  =======================  =======================
corner, mode   1.0 set-up               now
=============  =======================  =======================
slow, setup    -3.252 to +1.140         -0.138 to +0.088
slow, hold     -1.215 to +1.878         -0.054 to +0.051
fast, setup    -1.436 to +0.446         -0.045 to +0.030
fast, hold     -0.487 to +0.865         -0.018 to +0.025
=============  =======================  =======================

These are the functional mode's. In shift mode the removal checks from
``rst_n`` read up to 39 ps high at the fast corner.

What remains
------------

The timer itself accounts for a little. On sign-off's SPEF our sessions give
sign-off's own reported figures within 4 ps, except the lockup latch at the
fast corner, which sign-off reads at +3.9632 ns and we at +3.9428 ns.

The rest is the two extractions. Ours gives short nets 0.16 to 0.4 fF more
(the median net 7% more, nets under 2 fF 14.5% more) and nets over 100 fF
about 2% less. On the worst paths, which start or end at an SRAM, this is a
few picoseconds. On long chains of short nets it adds up: the 32-bit
``count_q`` increments in the lanes read up to 138 ps slower at the slow
corner, about 4 ps in each of some 30 stages, so the flow errs on the safe
side there.
Of the 196 functional endpoints that sign-off puts under 1 ns of setup slack,
ours reads them from 113 ps lower to 19 ps higher. The clock trunk, which runs
at twice the width, reads a third less resistance and 15% more capacitance in
ours, yet the clock reaches both registers of that counter path within 3 ps of
sign-off's arrival. We have no setting that moves either of these. On the 1.0
layout they stay out of the worst figures, but on a rebuild they did not
(below).

Margins
-------

**ECO slew and load margin (``eco_slew_margin``), 20 to 10%.** Slews above
30% of their limit now read between 5.7% low and 3.6% high against sign-off,
and loads of nets over 20 fF between 6.1% low and 19% high. A 10% margin covers
the low side with about 4% to spare. On this layout the margin made no
difference to the repair (seven buffers and three resized cells with either).

**ECO hold margin (``eco_hold_margin``), 0.1 to 0.05 ns.** At the fast corner
our hold figures at functional endpoints lie from 18 ps below to 25 ps above
sign-off's, so 0.05 ns leaves about 25 ps beyond the largest optimistic
reading. The ECO repairs functional mode alone, so the shift-mode removal
reading (39 ps high) does not enter it.

**Scan-in hold estimate (``scan_in_hold_margin``), kept at 1.2 ns.** The
routed extraction reads the six heads within 22 ps of sign-off now, and within
50 ps even on the 1.0 set-up, so this margin does not cover an extraction
error. It covers the placement estimate of the hold stage, which ends before
legalization and routing:

============================================  =========  =========  =========  =========
head (shift, fast corner)                     hold       after the  flow,      sign-off
                                              stage's    hold       routed,
                                              estimate   stage      now
============================================  =========  =========  =========  =========
``u_channel_quality/remainder[6]``            1.384      1.408      0.810      0.796
``u_lane3/count_q[1][30]``                    1.293      1.303      0.668      0.656
``u_lane2/first_stamp_q[5]``                  1.318      0.891      0.433      0.417
``u_lane0/u_bit_unit/white_q[1]``             1.319      1.337      1.036      1.018
``u_lane3/.../history[103][1]``               1.210      1.221      0.998      0.980
``u_lane1/.../history[70][2]``                1.252      1.270      1.121      1.100
============================================  =========  =========  =========  =========

From the estimate to sign-off the heads lose 0.15 to 0.90 ns, and the first
layout of record 15 lost 0.86 ns on one. The 1.2 ns leaves 0.42 ns at
sign-off on the worst head here, so the margin stays until a check of the
heads on the routed design replaces the estimate.

**Hold margins of the tree and hold stages (``hold_margin``,
``scan_hold_margin``), kept at 0.15 ns.** Both act on placement estimates,
which this comparison does not measure.

ECO trials
----------

To see the margins in use, the ECO stage ran again on record 15's
``6_route.odb`` with the new RC set-up (trial A with four threads, B with
three), and ``signoff run --only slack,electrical`` judged each result:

=================================  ============  ============  ============
figure                             1.0           trial A       trial B
=================================  ============  ============  ============
RC set-up                          1.0           now           now
slew and load margin               20%           20%           10%
hold margin                        0.1 ns        0.1 ns        0.05 ns
hold buffers added / resized       587 / 149     712 / 173     85 / 88
nets routed again                  1,335         1,623         307
flow after the ECO, setup / hold   +0.770 /      +0.780 /      +0.788 /
                                   +0.125 ns     +0.142 ns     +0.089 ns
sign-off setup, func, slow         +0.788 ns     +0.786 ns     +0.793 ns
sign-off hold, func, fast          +0.116 ns     +0.139 ns     +0.088 ns
sign-off hold, worst               +0.095 ns     +0.095 ns     +0.088 ns
sign-off slack and electrical      pass          pass          pass
compare-parasitics, new set-up     PASS          PASS          PASS
=================================  ============  ============  ============

Trial B's hold at the fast corner, +0.089 ns in the flow, was +0.088 ns at
sign-off. Its worst hold is now in functional mode, into the address of packet
buffer 0 (``pb_addr_q[5]`` to ``A_ADDR[5]``). Both trials used a build
folder of their own, and neither is a release.

A rebuild with the new settings
-------------------------------

``make eco THREADS=4`` then built the 1.0 RTL from synthesis to the ECO stage
with the new RC set-up and margins, in a build folder of its own (4 minutes).
Synthesis gave record 15's netlist, but placement differs from record 15's,
whose build ran with eight threads. ``signoff run --only slack,electrical``
passed on it with +0.738 ns of setup and +0.103 ns of hold, against +0.683
and +0.105 ns in the flow after the ECO, which added 111 hold buffers.

``make compare-parasitics`` fails on this layout, on one figure::

    compare-parasitics: slow_func: worst setup differs by -0.0549 ns (at most 0.05)
    compare-parasitics: FAIL, 1 of 12 figures apart

Sign-off's worst path here is the statistics memory's read data into
``u_stats/dout[18]`` (+0.738 ns, ours +0.734 ns). Our worst is lane 3's phase
extraction into ``stage[1][11]``, a deep arithmetic path of short nets that
we read at +0.683 ns and sign-off at +0.802 ns. This is the short-net
capacitance of the section above, on the safe side, and we have not found a
setting that removes it. The other eleven figures agree within 15 ps and
1.3%, and the scan-in heads within 14 ps at the fast corner and 39 ps at the
slow one. The miss stays open until the 1.1 layout shows whether it recurs.
From the hold stage's estimate to sign-off these heads lost 0.09 to 0.78 ns,
which supports keeping the 1.2 ns.

Not checked
-----------

No whole sign-off ran on the trial layouts or the rebuild, so their DRC,
LVS, power and gate simulation are unchecked, and none of them has a GDS.
The comparison covers the slow and fast corners in functional and shift mode.
The typical corner and capture mode are left out, and capture's hold equals
shift's at sign-off. Capacitance limits are not part of the check, and we compared the
nets' loads once by hand, as above. The 1.1 layout has still to be compared.

Clock gating: judged at the clock tree and on the first layouts
===============================================================

Release 1.0 clocked about 10,300 registers in every cycle of the peak window,
because each lane's one gate stays open while the lane receives. The RTL of
commit ``3da3079`` adds 116 clock gates to the eight of 1.0, 124 in all: 26 in
each lane and twelve in the shared units.

====================================  =====  ==========================================
where                                 gates  groups
====================================  =====  ==========================================
each lane, sample pipeline            10     capture, NCO phase, table, product and sum,
                                             four phase-extract stages, restore state
each lane, decisions and loops        5      frequency error, integrator, timing loop,
                                             symbol decision by sample and by symbol
each lane, access correlator          3      entry, levels, correlation (beside the
                                             history gate of 1.0)
each lane, bit unit and FEC decoder   2      sequencer, FEC data
each lane, lane control               6      link, descriptor, sample counter and stamps,
                                             event counters, event queue, buffer port
shared units                          5      scheduler, channel quality, context
                                             manager, host registers, BIST controller
SRAM wrappers                         7      one BIST collar gate in each
====================================  =====  ==========================================

The gates inside a lane hang behind the lane's own gate. Each gate's enable is
the OR of the load selects of its registers, read register by register from
the RTL, and an assertion on the free clock says that every load select
implies the enable (test plan, Clock gating). Registers that load in every
cycle stay on their clock, among them the valid pipelines, the slot timer,
the strobes that other units read as pulses, ``clock_on_q`` and the SRAM
wrappers' output registers. The gates of the scheduler, channel quality and
context manager are also open while their reset is asserted, because a
two-state simulator sees no reset edge at time zero and their registers have
reset values other than zero. The locked bench passed unchanged (16 of 16).

At the clock tree
-----------------

The flow built the new RTL to the hold stage with the RC set-up of release 1.0
(build ``int1``). Synthesis gave 74,407 cells against 73,896, with 14,458
registers as before and the clock met by 0.10 ns in its own estimate. The
tree builder took every gate as the root of its group. At the hold stage the
flow read +0.326 ns of setup and +0.150 ns of hold on placement wires, and
every one of the 124 clock-gating checks was met, the worst by 1.225 ns (lane
1's gate, enabled from ``lane_enable`` in the host registers) and the worst
hold by 0.786 ns. The clock reached the latest register 2.63 ns after the pad
with 0.24 ns of skew, on placement wires.

The power of that database (``make estimate-power``, with the activity that
sign-off's power check annotated on the same netlist, ``--only power`` with
``stage=5_hold`` in its own output folder) was 17.34 mW against 65.06 mW for
1.0. Sign-off's power check itself could not judge the placed database, since
its extraction found no routed net:

::

    ERROR power        0 of 1 items passed, 1274 s
            error run: extraction found no routed net

================  ===========  ===========
group (mW)        estimate     sign-off, routed
================  ===========  ===========
registers         4.35         7.32
clock tree        5.95         5.79
logic             1.75         1.75
pads and SRAMs    5.29         5.27
total             17.34        20.13
================  ===========  ===========

The estimate leaves 1,195 of 319,364 pins without annotated activity (609 on
scan flops, 460 on buffers, 58 on bond pads), and those take the default
activity. Its register power is 40% under sign-off's, which reads the clock
pins' slews from routed wires; the clock tree and logic agree within 3%. The
first estimate had read 17.13 mW with every register pin unannotated, because
the script kept the escape before each ``$`` of a register's name.

On the first routed layouts
---------------------------

That layout, routed and repaired, was judged by ``signoff run --only
slack,electrical,clocks,power,ir`` in its own output folder (``quick1``). Every
check passed: setup +0.216 ns, hold +0.092 ns, power 20.13 mW and IR drop
0.075% over the peak window. The worst setup path is no longer an SRAM read:
it is the recovery of ``u_pbuf0/dout[17]`` from the reset synchronizer, through
a chain of 36 buffers that the repair strung along the reset net. It had
been an SRAM read path at +0.788 ns in 1.0.

The second layout came from the RTL with the 8DPSK fix (commit ``ec3b366``,
test plan, The four-state 8DPSK failure) and the flow with the parasitics of
record 16. ``signoff run --only slack,electrical,clocks,power,placement,routing,antenna``
(``quick2``) passed every check it reached before it was stopped in its IR
step, with 19.95 mW over the peak window. Its routed DEF is byte for byte the
one that the release run of record 18 made from commit ``80917fb``, so record
18 gives its full figures. Our own clock check on it counted every gate:

::

    clock-insertion: 124 clock gates, 13775 of 14391 sinks behind one
    clock-insertion: PASS, insertion 2.235 ns (limit 3.500), skew 0.238 ns (limit 0.600)

Power by unit
-------------

The table by unit of the first layout (``scripts/power_by_unit.py --after``)
shows where the 45 mW went. A lane's control registers are clocked in 1.5% of
cycles and draw 0.18 mW where they drew 3.9 mW, the bit unit runs in 3.4% and
the three shared units in well under 1%. The sample pipeline's groups run in
10.5% of cycles, one load a sample, and the correlator outside the history in
18.3%, more than the other groups because a correlation reads its history for
several cycles after each entry. The clock tree fell from 17.62 to 5.79 mW,
and of the 4.12 mW that the trunk and branches drew in 1.0, most remains.

What was not judged
-------------------

The placed database's power comes from our estimate, not from sign-off. The
second layout's IR step and its mutant, gate-level and DRC checks ran only in
the release run (record 18). The 26-gate cascade adds a gate level to the
lanes' tree, which the 2.235 ns insertion leaves well within its limit.

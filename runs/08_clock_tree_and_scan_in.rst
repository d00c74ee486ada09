Clock tree, scan-in hold and the reset bypass
=============================================

These runs took the open items of record 07 through the whole flow again,
now with an ECO stage after routing (``7_eco``). The figures come from RTL
commit ``42f5a03`` with ``rtl/clock_reset.sv`` changed as below (hash
``d2bd1df522bc`` over the RTL stamps of the synthesis run).

Clock skew
----------

Our own measurement on the layout of record 06 said 0.855 ns of skew over
0.6 ns. Reading the arrivals one by one showed two causes:

.. code-block:: text

   clock-insertion: earliest 3.210 ns at u_core/u_spi_target/shift_in[27]$_DFF_PP0_/CLK
   clock-insertion: latest   4.065 ns at u_core/u_lane3/pb_din_q[18]$_DFFE_PP0P_/CLK
   lo 3.650020 u_core/u_context/u_macro/A_CLK
   lo 3.873638 scan_lockup_5_0/GATE_N

The tree builder clocks each SRAM early by the insertion delay of its own
clock pin, so the seven macro pins sat 0.2 to 0.4 ns ahead of the registers.
The specification measures at the pins, so the tree stage now hangs one to
four ``sg13g2_buf_2`` in front of each SRAM clock pin until its arrival lies
within 50 ps of the registers' mean. The stage does the same for the SPI clock
mux's ``clk`` input in test mode. That branch turned out to be level already,
so it gets no cells. The spread over the registers alone was 0.19 ns before
and is 0.18 ns now.

The earliest pin above is the second cause. It is an SPI register, which
functional mode clocks from ``spi_sck``, and its 3.21 ns is that clock's
arrival. ``scripts/check_clock_insertion.tcl`` collects its sinks with
``all_registers -clock clk``, which in sta also returns the SPI registers
behind the clock mux, so its figure mixes the two clocks. The script also
counts the board's ``sg13g2_buf_4`` driving the 1.88 pF of the ``clk`` pad,
2.165 ns at the slow corner, as insertion. Both are faults of the check, not
of the tree. We have not changed the script and list its result as a miss.

==========================================  ===============  ===============
slow corner, extracted, clk                 record 06        this run
==========================================  ===============  ===============
SRAM clock pins                             3.650 to 3.711   4.213 to 4.326
registers (SPI registers left out)          3.874 to 4.065   4.155 to 4.331
skew over registers and SRAM pins           0.415 ns         0.176 ns
insertion at the latest pin, from the port  4.065 ns         4.331 ns
of which the board driver into the pad      2.165 ns         2.165 ns
insertion from the pad pin                  1.900 ns         2.166 ns
own check as it stands                      0.855 ns, FAIL   1.124 ns, FAIL
==========================================  ===============  ===============

The trunk now carries the non-default rule on Metal2 to Metal5, not only on
Metal4 and Metal5, so that no piece routed on Metal3 falls back to minimum
width. The trunk check passes. After the tree the stage reads
``constraints/func.sdc`` again with ``clock_tree_built`` set, so the
generated clocks and port budgets take the tree's latency before repair.

Scan-in hold
------------

Each chain head takes an ``rf0_d`` pad straight from the pin against a clock
that has come through the whole tree. Record 07 saw -0.496 ns there at the
slow corner where the flow's estimate had met 0.15 ns. A wider hold margin
for the whole shift mode put a buffer on nearly every chain link. The hold
stage now gives only the six head pins ``sg13g2_dlygate4sd3_1`` cells of their
own, up to 0.8 ns of estimated slack:

.. code-block:: text

   hold: u_core/u_hopmap/dout[63]$_DFF_PN0_/SCD, 2 delay cells, hold slack 0.873 ns
   hold: u_core/u_lane2/desc_q[1][22]$_DFFE_PN0P_/SCD, 3 delay cells, hold slack 1.028 ns

Each input has 30 ns of its 50 ns shift period to spare, so setup is not at
risk. The scan shift simulation passes through all six chains of the final
netlist.

Reset bypass
------------

``clock_reset`` now builds both bypasses (``rst_n_core`` and ``dp_rst_n``)
from the ``clock_mux`` wrapper, whose kit mux cell synthesis keeps. The
synthesized netlist holds ``u_reset_bypass`` and ``u_dp_reset_bypass``, so
``rst_n`` no longer reaches every asynchronous reset through an AND gate in
functional mode, and case analysis on ``test_mode`` cuts its path there.

After routing
-------------

The ECO stage extracts the routed design, repairs slew, setup and hold in
functional mode with the fillers taken out, reroutes the touched nets and
lays the fillers again:

==============================  ===================  ===================
flow extraction                 routed (6_route)     after the ECO
==============================  ===================  ===================
setup WNS, slow                 +0.775 ns            +0.775 ns
hold WNS, fast                  -0.029 ns            +0.142 ns
hold buffers added              \                    556
nets routed again               \                    1,199
router violations               0                    0
==============================  ===================  ===================

Not checked here: shift and capture hold after the ECO (the ECO repairs the
functional mode alone; sign-off times all three), and the slew miss of
record 07, which only sign-off's extraction showed. Both are in record 11.

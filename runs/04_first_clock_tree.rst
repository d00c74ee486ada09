First clock tree: outputs without a clock of their own
======================================================

The first clock tree runs (before the flow moved to the platform's views, and again after) met every register path, but two kinds of output failed:

.. code-block:: text

   Startpoint: u_core/u_pbuf3/u_collar/fail$_DFFE_PP0P_   Endpoint: host_irq (output port clocked by clk)   -0.666 slack (VIOLATED)
   Startpoint: rctl_clk (clock source 'rctl_clk')          Endpoint: rctl_clk (output port clocked by clk)   -0.558 slack (VIOLATED)
   [INFO LPN-0116] The worst path runs from rctl_clk to rctl_clk, with slack -1.671.

``host_irq`` and ``bist_done`` are levels that the host reads without a clock, and ``rf_clk`` and ``rctl_clk`` are forwarded clocks, which the radios time only against the data that they carry. All four had been held to one ``clk`` period from their register, only so that every output had an output delay. With the tree's 2 to 3 ns of latency and about 4.6 ns through an output pad into 10 pF, one period does not hold, and nothing outside asks for it. They are now bounded to two periods. The radio-side timing of ``rf_iq`` and the control bus against their forwarded clocks is unchanged.

The tree itself is not yet what the plan asks for:

.. code-block:: text

   [INFO CTS-0901]  Latency 2009.2 - 2832.7 ps, skew 823.5 ps, largest slew at a register 84.9 ps, wire 264684 um
   [WARNING CTS-0927] clk reaches a clock gate or divider 1804.4 ps before its last register.

Insertion from the pad stays under the 3.5 ns target, but the builder's skew of 0.76 to 0.84 ns (clock gates included as sinks) is above the 0.6 ns target, although ``-max_skew 0.4`` was given. The project's own measurement over every register and SRAM clock pin from the pad has not been written yet, so neither figure is judged here. The trunk from the pad to the first branching buffer (four nets) carries the twice-width, twice-spacing rule on Metal4 and Metal5.

First synthesis and the choice of CORR_PHASES
=============================================

The first synthesis of the whole RTL (``baltrum_chip``, slow corner, ``constraints/func.sdc``) gave 63,553 cells with 13,358 registers. The plan expects about 32,000 cells and 9,000 scan registers, so the RTL as it stood then was twice the planned size. The sign-off ceiling on the synthesized netlist is 1.5 times the locked 64,000 cells, so the count does not fail a limit yet, but the floorplan grows with it (see the placement record).

Synthesis also reported the clock missed by 22.1 ns:

.. code-block:: text

   Endpoint u_core/u_spi_target/u_cs_sync/stage1_q$_DFF_PP0_/D, slack -22.9267
   Startpoint spi_cs_n, rising edge of spi_sck
      30.0000    30.0000   input delay and latency

The path is the chip select into its ``clk`` synchronizer. The bound of one ``clk`` period on the SCK-to-``clk`` crossing counted the 30 ns input delay of ``spi_cs_n`` as well. The constraints now give this pin its own bound of 38.333 ns from the pin, which holds the path inside the chip to one period.

Sizing parameter
----------------

``baltrum_chip`` has no ``CORR_PHASES`` parameter, so the trial synthesized ``baltrum_core`` alone with ``-G CORR_PHASES=4`` and ``-G CORR_PHASES=6``, with a two-clock trial constraint file and otherwise the flow's settings. Both runs used the same RTL.

==============  =======  =========  ===================
CORR_PHASES     cells    registers  estimated slack
==============  =======  =========  ===================
4               63,625   13,386     +0.19 ns
6               65,867   15,498     +0.08 ns
==============  =======  =========  ===================

Four phases is nearer the planned 32,000 cells, so it stays. The difference of 2,112 registers is the wider correlator history (64 symbols by 6 phases by 4 soft bits, less the same at 4, in each of four lanes, plus its control). Neither value brings the RTL near the planned size; that has to come from the RTL itself.

First placement: the MISO register's recovery
=============================================

The first run through detailed placement met every path but one:

.. code-block:: text

   worst slack max -12.719
   [INFO LPN-0116] The worst path runs from spi_cs_n to
   u_core\/u_spi_target\/spi_miso$_DFF_NP0_/RESET_B, with slack -12.719.

``spi_cs_n`` releases the SCK-side registers, among them the MISO register, which is clocked on the falling edge. The timer took the release, launched at an SCK rise with its 30 ns input delay, against the next falling edge 20 ns after that rise. In SPI mode 0 the release arrives at most 30 ns after one rise, that is 10 ns before the next rise, and the first falling edge that can see it follows that next rise. The constraints now move the recovery check to that edge (multicycle 2, end) and the removal check to the falling edge before the launch (multicycle 1, end). The argument rests on the port budget alone, so it is written beside the constraint.

=========================  ===========  ==========
run                        WNS (ns)     TNS (ns)
=========================  ===========  ==========
before                     -12.719      -12.719
after the MISO exception   +0.639       0.000
=========================  ===========  ==========

The whole flow from synthesis to detailed placement took about a minute on 8 threads at 64,000 cells. Clocks are ideal at this stage.

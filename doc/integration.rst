=================
Integration notes
=================

Baltrum-MLR is a whole chip: a 58-pad ring around one flat core. These notes are for whoever puts it on a board or in a package, and for whoever takes the layout views into a larger assembly. Pins, registers and transfers are specified in the interface specification; the plan explains how the chip is built.

Pinout
======

Pads are listed per side from west to east (north and south) or from south to north (east and west). Every edge carries a VDD and VSS pair, and each pad group has its own IOVDD and IOVSS.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - north
     - IOVDD, ``rf0_d[0]`` to ``rf0_d[5]``, VDD, VSS, ``rf_clk``, ``rf_iq``, ``rf1_d[0]`` to ``rf1_d[5]``, IOVSS
   * - east
     - IOVSS, ``rf3_d[0]`` to ``rf3_d[5]``, ``rctl_le``, ``rctl_data``, ``rctl_clk``, VSS, VDD, ``rf2_d[0]`` to ``rf2_d[5]``, IOVDD
   * - south
     - ``clk``, VDD, VSS, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, IOVDD, IOVSS, VDD, VSS
   * - west
     - ``rst_n``, ``test_mode``, ``scan_en``, ``bist_start``, VDD, VSS, ``host_irq``, ``bist_done``, IOVDD, IOVSS

The pad order is set in the flow's configuration, which is the reference if the two ever differ.

Board conditions
================

Timing is signed off with every output driving 10 pF and every input driven like a ``sg13g2_buf_4``. The core runs at 1.08 to 1.32 V and the pads at 3.0 to 3.6 V. The radio data pins are timed against ``rf_clk`` at its pin (2 to 12 ns after the rising edge), so the board should route ``rf_clk`` and the four radio buses with matched delays. The control bus and ``rf_iq`` are launched on falling edges of their clocks, so they give the radios half a period of setup and hold.

Bring-up
========

1. Hold ``rst_n`` low for at least two ``clk`` cycles with ``clk`` running, and keep ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n`` and keep ``spi_cs_n`` high for at least 50 ns.
3. Read ``ID`` (``0xBA170001``) to check the SPI link.
4. With ``CTRL.soft_reset`` still set, run BIST (``BIST_CTRL.start``) and wait for ``STATUS.bist_done``. BIST also clears the memories, whose contents are undefined after power-up; without it the host must write every statistics, hop-map and context word that it uses.
5. Clear ``CTRL.soft_reset``, write the link contexts, hop maps and the schedule, set ``SLOT_LEN`` and ``RETUNE_LEAD``, enable the lanes and then ``CTRL.sched_enable``.

Layout views
============

``make views`` writes the hand-off views into build/baltrum/views/: the GDS with seal ring and fill, the LEF abstract, Liberty at the three corners, the final netlist, the SPEF of each corner and the SDC of each mode. None of them is kept in the repository; each is rebuilt from a clean checkout.

=================
Integration notes
=================

Baltrum-MLR is a whole chip, with one flat core inside a ring of 58 pads on a die 2,726 um square, seal ring included. These notes are for whoever puts it on a board or in a package, and for whoever takes its views into a larger assembly or a system timing run. The pins, registers and transfers are specified in the interface specification, and the plan explains how the chip is built.

Pads and board
==============

The pinout document lists every pad by edge and order, with its signal, its use in each mode and the centre of its bond pad. It is generated from the routed layout, which is the reference if it and any other document differ. In short, ``clk`` sits in the westmost slot of the south edge, the radio ports are on the north and east edges, the SPI and test pins on the south and west, and every edge carries a core supply pair (``VDD``, ``VSS``) and an I/O supply pair (``IOVDD``, ``IOVSS``). There are 40 signal pads, five ``VDD``, five ``VSS`` and four of each I/O supply. Inputs use the kit's ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

Timing is signed off with every output driving 10 pF and every input driven like a ``sg13g2_buf_4``. The radio data pins are timed against ``rf_clk`` at its pin (2 to 12 ns after the rising edge), so the board should route ``rf_clk`` and the four radio buses with matched delays. The control bus and ``rf_iq`` are launched on falling edges of their clocks, so they give the radios half a period of setup and hold.

Supplies and power
==================

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - range
     - notes
   * - ``VDD``, ``VSS``
     - five each, one pair or more on every edge
     - 1.08 to 1.32 V, 1.20 V typical
     - core cells and SRAMs, fed to the core ring on TopMetal1 and TopMetal2
   * - ``IOVDD``, ``IOVSS``
     - four each, one pair on every edge
     - 3.0 to 3.6 V, 3.3 V typical
     - pad drivers and receivers only

The peak load is all four lanes demodulating 8DPSK packets while the statistics unit updates and the host drains the buffers. The testbench's workload run reproduces it, and sign-off takes the power over the peak window that the run reports. At the slow corner this is 19.95 mW over the window on the release 1.1 layout (record 18), against 65.06 mW in release 1.0 (record 15), because 124 clock gates now stop the clock of every register group that does not load. Of the peak, the clock tree draws 5.59 mW, the registers 7.33 mW, the logic 1.76 mW and the pads 5.27 mW. Over the whole run it is 18.43 mW, 0.924 of the window's (record 18).

The static IR drop and the supply current density are judged at 1.25 times that peak power. ``make supply-reports`` writes both reports into build/reports/, rail by rail, from the same sign-off run that the views come from. In record 18 the worst drop was 0.098% of the supply at 1.25 times peak (0.078% at peak), against 2%, and the worst current density on the rings, straps, rails and vias was 0.087 of the LEF's DC limit at 1.25 times peak, against 0.6. Inside the standard cells' supply pins it reached 0.215. Release 1.0 read 0.330%, 0.300 and 0.494 (record 15).

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - notes
   * - ``clk``
     - in
     - 120 MHz (8.333 ns); 20 MHz in scan shift and capture
     - every core register and SRAM, 13,775 of the 14,391 sinks behind one of 124 clock gates; 2.235 ns insertion from the pin and 0.238 ns skew at the slow corner (record 18)
   * - ``spi_sck``
     - in
     - up to 25 MHz
     - asynchronous to ``clk``, runs only during a transfer; in test mode the SPI registers take ``clk`` instead
   * - ``rf_clk``
     - out
     - 24 MHz, ``clk`` divided by five, 40% high
     - sample word clock of the four radios, a registered output of the core frame
   * - ``rctl_clk``
     - out
     - 12 MHz, ``clk`` divided by ten
     - radio control bus clock, a registered output of the core frame

``rf_clk`` and ``rctl_clk`` are generated clocks in the constraints, so a system timing run should take them from the functional SDC rather than from the timing model, which gives them no arc (see `What the views leave out`_).

Reset and bring-up
==================

``rst_n`` asserts asynchronously and is released through a two-stage synchronizer on ``clk``. ``spi_cs_n`` high resets the SPI frame logic, and ``CTRL.soft_reset``, set by ``rst_n``, holds the datapath while the host sets it up (interface specification, Resets).

1. Hold ``rst_n`` low for at least two ``clk`` cycles with ``clk`` running, and keep ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n`` and keep ``spi_cs_n`` high for at least 50 ns.
3. Read ``ID`` (``0xBA170001``) to check the SPI link.
4. With ``CTRL.soft_reset`` still set, run BIST (``BIST_CTRL.start``) and wait for ``STATUS.bist_done``. BIST also clears the memories, whose contents are undefined after power-up. Without it the host must write every statistics, hop-map and context word that it uses.
5. Clear ``CTRL.soft_reset``, write the link contexts, hop maps and the schedule, set ``SLOT_LEN`` and ``RETUNE_LEAD``, enable the lanes and then ``CTRL.sched_enable``.

Scan
====

Every register is a muxed scan flop in one of six chains. In shift, ``test_mode`` and ``scan_en`` are high and ``clk`` runs at up to 20 MHz. In capture, ``test_mode`` stays high and ``scan_en`` is low. In both modes the SPI registers take ``clk``, and ``spi_cs_n`` must be held low, because it still clears the SPI frame registers directly. Test mode bypasses the reset synchronizer, so the tester drives every reset from ``rst_n``, which stays high during shift. The constraints give the tester 40% of the period on every port. Inputs settle within 20 ns of the ``clk`` edge, and in shift the outputs are valid 20 ns before the next edge. In capture the outputs are strobed at the end of the cycle. The chain lengths are those of the stitching stage of the final layout:

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - flops
     - lockup latches
   * - 0
     - ``rf0_d[0]``
     - ``rf_iq``
     - 2,409
     - 0
   * - 1
     - ``rf0_d[1]``
     - ``rctl_data``
     - 2,410
     - 0
   * - 2
     - ``rf0_d[2]``
     - ``rctl_le``
     - 2,410
     - 0
   * - 3
     - ``rf0_d[3]``
     - ``host_irq``
     - 2,409
     - 0
   * - 4
     - ``rf0_d[4]``
     - ``bist_done``
     - 2,410
     - 0
   * - 5
     - ``rf0_d[5]``
     - ``spi_miso``
     - 2,410
     - 1

A bit taken at ``rf0_d[n]`` appears at chain n's output after as many shift cycles as the chain has flops. The lockup latch adds no cycle. Our scan shift simulation shifted a pattern through all six chains of the final netlist (own sign-off scripts, Scan shift). Capture and the scan enable's own tree were not simulated.

Memory BIST
===========

BIST runs March C- on all seven SRAMs at once, in about 5,200 ``clk`` cycles, and leaves every memory cleared (interface specification, Memory BIST). It can be started in two ways:

- from the pins, by a rising edge of ``bist_start`` while ``test_mode`` is high, which suits a tester;
- over SPI, by writing ``BIST_CTRL.start`` while ``CTRL.soft_reset`` is set, which the host does at bring-up.

Any other start is refused and counted in ``BIST_STATUS[31:16]``. At the end ``bist_done`` (pin) and ``STATUS.bist_done`` rise, and ``BIST_STATUS`` holds the overall fail flag and one fail bit per memory (``pbuf0`` to ``pbuf3``, ``stats``, ``hopmap``, ``context``). In test mode ``host_irq`` shows the fail flag, so a tester needs no SPI access. ``BIST_CTRL.invert_expect`` makes a run fail on good memories, which checks the fail path.

The testbench's ``bist`` run passed on the final netlist in sign-off's gate-level check (records 15 and 18), started both over SPI and from the pin. ``make bist-netlist-sim`` runs BIST on the final netlist with good and faulty memories, at zero delay and with the layout's delays at the slow and fast corners: each faulty memory was flagged alone, and a pin start took 5,131 cycles on every netlist (record 15).

Layout views
============

``make views`` writes the hand-off views into build/baltrum/views/ from the final layout, once sign-off has run on that layout. It takes the GDS and the parasitics that sign-off judged, and it stops unless sign-off's report holds the hashes of this layout's DEF and GDS. ``MANIFEST.txt`` in the same folder lists every file with its size and SHA-256. None of the views is kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it is made
   * - ``baltrum.gds``
     - the final layout with seal ring and fill
     - a copy of the flow's GDS, which sign-off judged (DRC and LVS clean in record 18)
   * - ``baltrum.lef``
     - abstract of the die: outline, pins on the bond pads, every layer blocked
     - written from the routed database
   * - ``baltrum.v``
     - final netlist with the signal and supply pads
     - written from the routed database, without bond pads, pad fillers, corners and fill cells
   * - ``baltrum_slow.lib``, ``baltrum_typ.lib``, ``baltrum_fast.lib``
     - timing model of the chip as one cell, functional mode
     - ``write_timing_model`` in one session per corner, with that corner's libraries and parasitics
   * - ``baltrum_slow.spef``, ``baltrum_typ.spef``, ``baltrum_fast.spef``
     - parasitics of every routed net
     - sign-off's own extraction of each corner
   * - ``baltrum_func.sdc``, ``baltrum_shift.sdc``, ``baltrum_capture.sdc``
     - constraints of each mode, clocks propagated
     - the mode's constraints read on the final netlist and written out

The corners are those of sign-off. The slow corner is 1.08 V core, 3.0 V I/O and 125 C, the typical one 1.20 V, 3.3 V and 25 C, and the fast one 1.32 V, 3.6 V and -40 C (the kit's fast SRAM views are at -55 C).

Using the views
---------------

For the package and the board, the LEF and the GDS give the die and its bond pads, and the pinout gives their names. For system timing, the timing model of a corner stands for the whole chip. For a closer look at one path, read the netlist with the kit's cell, pad and SRAM libraries of a corner, then the SDC of the mode and the SPEF of the same corner. At the slow corner the libraries are ``sg13g2_stdcell_slow_1p08V_125C``, ``sg13g2_io_slow_1p08V_3p0V_125C`` and the three SRAMs' ``slow_1p08V_125C`` views. In OpenSTA, for example:

.. code-block:: tcl

   foreach lib $slow_libraries { read_liberty $lib }
   read_verilog baltrum.v
   link_design baltrum_chip
   read_sdc baltrum_func.sdc
   read_spef baltrum_slow.spef
   report_checks -path_delay min_max

We read the views of the record 14 layout this way, in the router's timer, and compared the worst slacks with sign-off's figures of record 14. Hold agrees within 1 ps and setup within 4 ps, except functional setup at the fast corner, where sign-off reads 20 ps more. That difference was not traced, and it is far from any limit.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views
     - setup, sign-off
     - hold, views
     - hold, sign-off
   * - func, slow
     - 0.668 ns
     - 0.669 ns
     - 0.348 ns
     - 0.348 ns
   * - shift and capture, slow
     - 3.787 ns
     - 3.784 ns
     - 0.348 ns
     - 0.348 ns
   * - func, fast
     - 3.957 ns
     - 3.977 ns
     - 0.087 ns
     - 0.087 ns
   * - shift and capture, fast
     - 4.419 ns
     - 4.418 ns
     - 0.086 ns
     - 0.087 ns

What the views leave out
------------------------

The timing model keeps only what is seen at the pins: setup and hold of the inputs, clock-to-output of the outputs, the clock tree's delay, pulse width and the least period of each clock (7.665 ns for ``clk`` at the slow corner, which is the period less the worst setup slack). Paths from register to register appear only through that period. Because the pads lie inside the die, every arc includes its pad, and the model's supplies are ``VDD`` and ``IOVDD``. It describes functional mode only (``test_mode`` and ``scan_en`` at 0), so the test pins carry no arc. Further limits:

- ``rf_clk`` and ``rctl_clk`` carry no arc, and the radio data inputs are timed against ``clk`` at its pin, not against ``rf_clk`` as in the constraints.
- Exceptions that end on a pin, port or clock (the multicycle paths of the radio ports, ``rf_iq`` and the control bus, and the bounds on the crossings and level outputs) are not in the model, so its arcs are single-cycle and tighter than the constraints.
- The board's driver is left out, so an input arc starts from the transition that the integrator gives. Outputs have tables up to 15 pF, but their capacitance limit is the pad's own (2.1 pF at the slow corner, 6.5 pF at the fast), below the board's 10 pF. Sign-off holds the output pads to their tables instead, and a system timing run will list them as violations of that limit.

The parasitics are those sign-off timed with, and a file's name gives its corner. The kit's extraction rules are nominal, so sign-off extracts once with them and the kit's via resistances, and scales the capacitance for its corners. The three files therefore hold the same values under another capacitance unit (1.12 pF at the slow corner and 0.88 pF at the fast), and resistance is the same in all three. Sign-off's figures give 740.7, 661.4 and 582.0 pF of wire capacitance at the slow, typical and fast corners (record 14). The 40 short nets between each signal port's bond pad and its pad cell have no parasitics, because their metal is the overlap of the two pins.

The abstract blocks every layer over the whole die, and its pins overlap that blockage. Signal pins are the bond pads' squares on Metal5 and TopMetal2, and supply pins the squares on TopMetal2, so the abstract serves for bonding and placement beside other dies, not for routing over the chip.

The netlist is the flow's final netlist, on which our scan shift simulation ran. Sign-off's gate-level runs write their own from the routed DEF, which keeps the bond pads and leaves out the supply pads but otherwise has the same cells.

The SDC files are the project's constraints as the final netlist reads them, with each clock propagated. Object lists are expanded, so the capture constraints name every scan data pin, and the written files hold none of the reasons that the constraints give in their comments.

Early sign-off on the placed DEF
================================

The first ``signoff run --early`` on the stitched, globally placed DEF could not read it:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads a layout with the flow platform's technology and cell LEFs, and the flow had used the kit's own copies, whose TopVia rules have other names. The flow now reads the same views as sign-off: the platform's copies of the kit's technology, cell and pad LEFs and Liberty, and the kit's own files only for the 512x32 SRAM, which the platform lacks.

The second run read the DEF and failed two checks:

.. code-block:: text

   fail output_delay/func: rf_iq: no [[timing.port]] gives output_ns (the SDC has [0, 13] ns ...)
   fail crossings/func: clk to spi_sck: no bound on the paths to u_core/u_spi_target/req_wdata[10]$_DFFE_PP0P_/SCD;
        rf_clk to spi_sck: no bound on the paths to u_core/u_spi_target/spi_miso$_DFF_NP0_/SCD; ...

The locked limits give no budget for ``rf_iq``. Its 13 ns follows the control bus's rule (valid within 12 ns of the 25 ns from the falling to the rising edge of ``rf_clk``) and now stands in ``signoff/baltrum.toml``. The interface specification does not state this figure yet, so it needs the specification owner's confirmation. The crossing fault came from a false path to every SCD pin in the functional mode, which also removed the bounds on the chain's crossings between clocks. That false path is gone, so functional mode times the chain like any path, and stitching now starts every chain on a ``clk`` flop, so no radio input feeds an SCK-side flop.

The third run passed:

==============  ==============  ==============  =================
check           second run      third run       with capture
==============  ==============  ==============  =================
sdc             20 of 21        21 of 21        30 of 30
constrained     18 of 19        19 of 19        26 of 26
exceptions      3 of 3          3 of 3          3 of 3
==============  ==============  ==============  =================

Capture as a third mode was then tried. Sign-off accepts the mode, but fails ``period``, ``uncertainty``, ``input_delay`` and ``output_delay`` in it until the configuration gives its clock and ports limits; with the scan-shift figures for both it passes, so ``capture`` is now a sign-off mode of the project. Its output budget later went to the end of the cycle (record 07), and the early checks pass with that too. Each early run took about 2.5 minutes.

These runs used a trial ``design.json`` outside the repository, because the project's own is not written yet, and no lock folder, so ``lock`` was not applicable. The exceptions check notes that the multicycle paths rest on the project's own proof or assertion; the comments beside each one in the constraints name it.

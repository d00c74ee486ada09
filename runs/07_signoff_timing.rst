Sign-off timing on the routed design
====================================

With routing in place, sign-off's timing group (``--only timing``, with its own extraction, three corners and all three modes) was run on the routed DEF. A full run needs the pad and bond-pad LEFs among the views that the layout is read with, so ``signoff/baltrum.toml`` now lists them under ``[platform]``; without them the DEF did not read (``unknown library cell referenced (bondpad_70x70)``).

The first run failed slack in 15 of 63 items and slew in 3 of 28:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.01113 ns, u_core/u_context_manager/cx_din[15]$_DFFE_PP0P_/Q to u_core/u_context/u_macro/A_DIN[15]
   fail hold/shift/slow_1p08V_125C: -1.477 ns, spi_mosi to u_core/u_spi_target/shift_in[0]$_DFF_PP0_/D; 58 of 29120 endpoints miss
   fail removal/shift/slow_1p08V_125C: -0.65201 ns, spi_cs_n to u_core/u_spi_target/shift_in[10]$_DFF_PP0_/RESET_B; 73 of 14062 endpoints miss
   fail output_setup/capture/slow_1p08V_125C: -3.8043 ns, u_core/u_spi_target/spi_miso$_DFF_NP0_/Q to spi_miso
   fail slew/func/slow_1p08V_125C: 6 pins over; worst _056656_/S 2.82 ns (at most 2.507)

Functional setup met at every corner. The flow had repaired hold only in the functional mode, so test-mode paths into the SPI registers, which take ``clk`` through the test mux there, were never looked at. A stage after the tree (``5_hold``) now repairs hold with the shift constraints. Capture had taken the shift budget of 40% on its outputs too, which the falling-edge MISO register cannot meet; in capture the outputs are now strobed at the end of the cycle. The slew misses sat on nets behind the mode pins, which case analysis leaves without timing, so repair skipped them and sizing shrank their drivers; design repair now runs with the mode pins free in every stage.

The second run, after the shift hold stage and the capture budget, passed 61 of 63 slack items. Its two misses were scan-in paths from ``rf0_d[1]`` to a chain head at the typical and fast corners (-0.108 and -0.172 ns). A shift hold margin of 0.35 ns, meant for those paths, put a buffer on nearly every chain link (15,205 hold buffers), so the margin went back to 0.15 ns and the misses stay open. The third run is on the layout of record 06.

==============================  ============  ============  ============
item                            first run     second run    third run
==============================  ============  ============  ============
slack items passed              48 of 63      61 of 63      60 of 63
electrical items passed         25 of 28      25 of 28      25 of 28
functional setup, slow          met           met           +0.645 ns
functional hold, fast           -0.011 ns     met           +0.022 ns
worst shift hold                -1.477 ns     -0.172 ns     -0.496 ns (slow)
clocks, sdc, constrained        not reached   not reached   all pass
==============================  ============  ============  ============

The third run's figures: ``clock_latency_ns`` 2.068 and ``clock_skew_ns`` 0.669 (sign-off counts registers only, not SRAM clock pins, and not from the pad), ``port_skew_ns`` 0.641 and ``clock_slew_ps`` 53. The remaining misses, both open:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.49587 ns, rf0_d[1] to u_core/u_lane3/u_lane_demod/u_access_correlator/history[29][0]$_DFF_PP0_/SCD; 1 of 29120 endpoints miss
   fail slew/func/slow_1p08V_125C: 6 pins over; worst _056656_/S 2.807 ns (at most 2.507), rebuffer2463/A 2.806 ns (at most 2.507)

The hold miss is one scan-in pad path, which needs about 0.5 ns of delay of its own rather than a wider margin everywhere. The slew miss is one net, driven by a ``sg13g2_nor2b_1`` with five loads, which design repair leaves alone even with the mode pins free; why is not known yet. Sign-off notes that the kit's extraction rules are nominal only, so its max and min RC are the nominal capacitance times 1.12 and 0.88.

These runs used a trial ``design.json`` outside the repository and left out every group but timing. Each took about 7 minutes.

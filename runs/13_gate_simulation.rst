Gate-level runs on the rebuilt layout
=====================================

The whole sign-off of record 11 failed three bench runs (workload, holds and whitening) on both netlists from every start, with statistics read back as 0x6 for 0x0 and hop-map state read back where the model had zeros. The gate-level runs fill the memories at random, and the bench had taken them as zero after power-up, which the interface specification does not promise. The bench now clears the memories with a BIST at bring-up (commit ``3f96414``), as the integration notes ask of a host, and the specification says that no reset clears them.

``signoff run signoff/baltrum.toml --only gatesim -D flow=build/pd_fix`` then ran on the layout rebuilt from RTL commit ``c27325f`` with the reset bypass of ``6517ca4``, the synthesized netlist and the final one, each from three random starts and from all ones. It took 32 minutes with ``-j 6``.

==========================  ==================  ==================
item                        record 11           this run
==========================  ==================  ==================
runs passing, synthesized   7 of 10             10 of 10
runs passing, final         7 of 10             10 of 10
bist on the final netlist   pass                pass
==========================  ==================  ==================

.. code-block:: text

   FAIL  gatesim      20 of 23 items passed, 1895 s
           fail pending/*/test=workload: nothing fails under the pending row baltrum:gatesim:*/test=workload: remove the row

The three failing items were the pending rows themselves, which have been removed. The BIST run, which the review asks to pass on the final netlist (R7), passes from every start. The rest of the whole sign-off has not been repeated on this layout.

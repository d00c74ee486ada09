Global routing: chains ordered across the core
==============================================

The first global route of the placed design failed outright:

.. code-block:: text

   [WARNING GRT-9012] 26% of the die asks for more than detailed routing can fill, up to 1239% near (1929.6, 1252.8) um.
   [WARNING GRT-1285] 7228 nets must cross the edge of the area from (0.0, 0.0) to (2699.0, 1432.8) um,
   but at these settings the router counts 4028 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

Lowering the router's layer adjustments (0.3 on Metal2 and Metal3, 0.1 above) raised the tracks across that edge to 5,292 and changed nothing else, and neither did tracks at each layer's own pitch. A count of the nets that cross the middle of the core in the placed DEF then showed that almost all were nets of scan flops, and the nets that reach an SCD pin spanned 500 um in y on average. The stitching script sorted the flops by band and then by x, but applied the two stable sorts in the wrong order, so the final order went by x across the whole core height, and each chain ran up and down the die some 2,300 times. With the sorts swapped the chains follow 60 um bands.

==========================  =================  ===============
                            before             after
==========================  =================  ===============
mean y span of SCD nets     500.6 um           48.0 um
nets across the middle      7,228              not reported
global route                fails, 26% over    5 gcell edges over their adjusted capacity, all with free tracks
detailed route              not run            0 violations, 0 antenna violations
==========================  =================  ===============

``placed_congestion_before.png`` draws the congestion report of the failed route (with 0.3, 0.3 and 0.1 adjustments) and ``placed_congestion.png`` that of the route after the fix, with the flow's 0.65, 0.5 and 0.15. Yellow to white gcells are over their capacity, up to twice or more; dark ones are within it. Both are drawn by ``scripts/congestion_map.py`` over the current placement's outline. The stitch check in ``scripts/check_floorplan.py`` counts chain lengths and balance but not chain wire length, so it could not have caught this fault.

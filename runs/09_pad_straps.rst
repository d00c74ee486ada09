Supply pads joined to the core ring
===================================

Before the IR feed points could be written we looked for the wires between
the ten core supply pads and the ring, and found few. The ring's own pad
connection (``add_pdn_ring -connect_to_pads``) had joined some rails on the
east and west pads and left the rest, although it reported nothing. On the
north side, for example, the VDD ring ends at y = 2372.6 um and the pads'
rails start at 2408 um, with nothing between. The pads' ``vdd`` and ``vss``
rails run 2 um inside the cell edge, under the pad's own obstruction, which
is probably why it did not see them. Nothing had failed so far, because the
DEF carries every supply pin on the right net by name. The GDS would have had
an open core ring, and sign-off's IR analysis fed at the pads would have
found no path.

The power grid stage now adds a strap for each rail that the ring did not
reach. Counted from the core out, the order is VSS ring, VDD ring, ``vss``
rail and ``vdd`` rail, so each strap crosses the other net once and takes the
other layer there: VDD on TopMetal2, and VSS on TopMetal1 where the ring is
TopMetal2 (north and south) or on TopMetal2 where it is TopMetal1 (east and
west). A strap is 12 um wide, keeps 3.5 um from other supply wires and ends
at the middle of its rail.

The first two tries failed at detailed routing:

.. code-block:: text

   Violations left: 521 Cut Spacing on TopVia2, 374 Cut Short on TopVia2, 5 Short on TopMetal2.
   violation type: Short
       srcs: net:VDD inst:u_pad_vdd_north
       bbox = (1186.0000, 2433.5000) - (1198.0000, 2450.0000) on Layer TopMetal2

The cut faults were our straps laid over the ones that the ring had made, so
the stage now leaves out every rail that a ring strap already covers. The
shorts were VDD straps reaching past the TopMetal2 pin of an ``IOPadVdd``
into its obstruction, so a strap now stops at the middle of the rail.

=======================================  =========  ============  ==========
                                         no straps  first straps  now
=======================================  =========  ============  ==========
rails joined to the ring (of 20)         6          20            20
router violations after 6_route          0          900           0
router violations after the ECO          0          900           0
=======================================  =========  ============  ==========

The stage prints one feed point per rail (``pdn: feed NET LAYER X Y``), on
the strap over the pad's rail. ``signoff/baltrum.toml`` lists them as the
IR analysis's sources, so the drop is judged from the pads. They follow the
die size and have to be written again when the outline moves.

After the sign-off run the straps' cuts became via arrays defined in the
DEF, as the grid's own are, because our supply EM script could not read the
technology LEF's ``TopVia2EWNS`` that they had used (record 11). Sign-off's
LVS passed on the layout with the straps.

Not checked here: the straps' current density, which our supply EM check
could not judge on that run.

GDS with seal ring and fill, and the hand-off views
===================================================

``make gds`` streams the ECO stage's DEF with KLayout, placing the drawn
layouts of the kit's cells, pads, bond pads and SRAMs by the LEF macros'
FOREIGN names. The script fails on any placed master that comes without
Activ, except the fill, corner and pad filler cells and the bond pad, which
have none. The kit's ``sealring.py`` then adds the seal ring round the whole
die, and fill goes inside it, in the design's top cell.

The kit's ``filler.py`` fills the metals and top metals. Its Activ and
GatPoly step is known to take hours on a die of this size, so it runs with
``no_activ``, and ``flow/8_gds_fill.py`` lays our own Activ and GatPoly fill.
It tiles everything inside the seal ring that lies 1.1 um clear of any cell
with device layers. Each 8.0 x 4.6 um tile holds a 3.5 um Activ square and a
2.3 x 3.5 um GatPoly square 1.1 um beside it, which keeps GatPoly fill 1.1 um
from Activ (GFil.d) and Activ fill 0.42 um from its own kind. The rows hold
plain fill cells only, no decap cells, because decaps break M1.b.

================================  =====================================
step                              result on the final layout
================================  =====================================
merged GDS                        531 cells, top ``baltrum_chip``, 2,726 um square
seal ring                         whole die; its EdgeSeal ring lies 32 to 36 um in
metal fill (kit's script)         about 8.5 minutes on one core
Activ and GatPoly tiles           40,008: 0.490 mm2 of Activ, 0.322 mm2 of GatPoly
whole ``make gds``                12.8 minutes, flow stages included
port labels                       80 on Metal5 (two per signal port), 18 on TopMetal2 for the supplies
================================  =====================================

The tiles fit only round the core, in the macro halos and among the pads,
since the rows are full of cells. With the cells' own Activ and GatPoly that
was enough: sign-off's density rules (record 11) found Activ, GatPoly, Metal1
and both top metals within their limits, and Metal2 to Metal5 short. The
same run found the tiles along the seal ring too close to its own Activ and
pSD, so the fill now keeps clear of the seal ring's device layers as well.
The rebuilt layout has 40,004 tiles, shifted along the seal ring, and a
probe of our own finds none of them within 0.42 um of its Activ or 1.1 um of
its Activ and pSD, where it finds 330 and 327 in the GDS of the sign-off run.

Views
-----

``make views`` writes under ``build/baltrum/views/``: Liberty and SPEF for
the slow, typical and fast corners, each from its own session, the SDC of
each mode as the final netlist reads it, the LEF abstract and the final
netlist. The timing models leave out the board's driver (``set_drive 0``),
so that no arc carries the 25 ps or so of a driving cell. The kit's
extraction rules are nominal, so the three SPEF files hold the same values.

A strict extraction (without ``-for_timing``) refused the layout:

.. code-block:: text

   [WARNING RCX-0570] Net rf0_d[0] is open: its metal does not reach all its pins.
   [ERROR RCX-0577] 40 faults of the layout; no parasitics are kept.

Each signal port is joined to its pad and bond pad by overlapping pin
shapes, with no routed wire, which the strict mode counts as open. The views
use the timing mode, as the ECO stage does. Sign-off's routing check traces
pins too and decides for itself (record 11).

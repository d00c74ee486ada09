Metal fill of our own, and the fill along the seal ring
=======================================================

The first whole sign-off (record 11) failed DRC in the fill only. Along the
inner edge of the seal ring, Activ and GatPoly tiles lay too close to the
seal ring's own Activ and pSD (AFil.c1, GFil.d). Over the routed core,
Metal2 to Metal5 fell short of the density rules (M2.j and MnFil.h).

Cause
-----

The kit's metal fill places squares of 1 um and 3.5 um only where a whole
square fits on its pattern, 552,377 of them on Metal2 to Metal5. Drawn Metal2
covers only 13.0% of the die, so its fill had to make up 22 points and
reached 19.6.
Over the core the routing leaves gaps of a few microns between wires, which
a fixed pattern of squares seldom fits. Windows of 800 um there read 13 to
25% on Metal2 to Metal5 against the 25% of MnFil.h.

The Activ markers had a separate cause. The Activ and GatPoly fill kept clear
of every placed cell but took the seal ring for the outer bound alone, and
the seal ring's Activ and pSD reach inside its EdgeSeal ring.

Fix
---

``flow/8_gds_metal_fill.py`` runs after the kit's fill script and before the
Activ fill. It deletes the kit's Metal2 to Metal5 fill cells and lays its own
fill inside the seal ring. Metal1 and the top metals keep the kit's fill,
which passed. For each layer we take the free space, which is everything
inside the seal ring that lies 0.42 um (MFil.c) clear of any shape of that
layer, with the kit's SRAMs, pads and bond pads left out on the layers that
they use. That free space is cut by a grid of squares at a pitch of 3.6 um,
and an opening by 0.5 um then drops every piece narrower than 1 um. A piece
is thus a square, or the part of one that fits between wires, and never
wider than 5 um (MFil.a2). The square's side sets the density of empty
areas, and it was chosen for each layer from the densities of a first run
with 3 um squares on every layer:

=========  ========  ==========================  =======================
layer      square    global, drawn + fill        window, estimated
=========  ========  ==========================  =======================
Metal2     3.0 um    13.0% + 34.3% = 47.3%       35 to 56%
Metal3     2.5 um    29.8% + 18.0% = 47.8%       30 to 57%
Metal4     2.5 um    29.2% + 20.4% = 49.6%       30 to 58%
Metal5     2.3 um    27.8% + 21.0% = 48.8%       32 to 57%
=========  ========  ==========================  =======================

The global figures are from the script's log on the final GDS. The window
figures are our own estimate on 800 um windows at a step of 400 um, scaled
from the first run's fill, and only the deck's figures below decide. The
rules ask for 35 to 60% globally and 25 to 75% in each window. With 3 um
squares everywhere, Metal5 reached 64.0% globally, over the 60% of M5.k.

The Activ and GatPoly fill now keeps 1.1 um from the seal ring's device
layers as well as from the cells (record 10). Its tile count went from 40,008
to 40,004.

``make gds`` runs the new step between the kit's fill script and the Activ
fill. The step took about 5 minutes on one core, in under 3 GB.

Result
------

The GDS of this record is ``build/fill_fix/baltrum.gds``: the ECO stage's
layout of ``build/pd_fix`` with its kit fill, then the two fill steps above,
run by hand in the order that ``make gds`` now runs them. It was checked by
``signoff run signoff/baltrum.toml --only drc -D flow=build/fill_fix -j 4``
into ``build/signoff/drc_fill`` in 38 minutes. Every rule passed. The
only markers are the 713 Pad.fR markers where the kit's bond pad meets its
I/O cell, which sign-off notes and does not count. The check still ends in
``FAIL``, because the four pending rows of these rules now match nothing:

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 2277 s
           fail pending/rule/AFil.c1: nothing fails under the pending row baltrum:drc:rule/AFil.c1: remove the row
           fail pending/rule/M*Fil.h: nothing fails under the pending row baltrum:drc:rule/M*Fil.h: remove the row

================  ===================  ===================
rule              record 11 (markers)  this run (markers)
================  ===================  ===================
AFil.c1           330                  0
GFil.d            327                  0
M2.j              1                    0
M2Fil.h           15                   0
M3Fil.h           15                   0
M4Fil.h           14                   0
M5Fil.h           13                   0
all others        0                    0
================  ===================  ===================

The deck's global densities on this GDS are 47.33% on Metal2, 47.78% on
Metal3, 49.64% on Metal4 and 48.81% on Metal5, against 35 to 60%. Metal1
stays at 40.80% with the kit's fill, Activ reads 39.43% and GatPoly 17.09%.

The counts of record 11 come from the whole sign-off on the older layout of
``build/baltrum``. The deck was never run on ``build/pd_fix`` with the kit's
metal fill, so there is no marker count of that layout alone.

Not checked
-----------

``make gds`` itself was not run with the new step. The steps were run by
hand on ``build/pd_fix``'s GDS after the kit's fill script, with the same
scripts and arguments. LVS was not run on the new fill. Every fill piece
keeps 0.42 um from all metal of its layer, so it should not short, but that
is reasoning and not a check. Two pieces inside one grid square can come
closer than 0.42 um where the opening removes a narrow neck between them. The
main deck does not check fill-to-fill spacing (MnFil.b is an extra rule, and
the project runs without them), so this would show only in a run with the
extra rules. The pending rows of AFil.c1, GFil.d, M2.j and MnFil.h must be
removed before drc can pass.

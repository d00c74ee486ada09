#!/usr/bin/env python3
"""Writes the bad input of the pad-ring DRC check: a 1,000 um die whose band
between pad and core holds a pad rail with two overlapping TopVia2 arrays (as
a strap's cuts over a pad's own cuts) and a 12 um TopMetal2 strap 4 um beside
a 20 um TopMetal2 wire over a run of 70 um. The kit's rules TV2.a, TV2.b and
TM2.bR must each report it. Output: GDS, a DEF holding the die area, and the
four configuration values the check reads.
"""
import sys
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_chip")
tm1 = layout.layer(126, 0)
tv2 = layout.layer(133, 0)
tm2 = layout.layer(134, 0)


def rect(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


# A pad's TopMetal1 rail with its own TopMetal2 and a TopVia2 array at a
# 2.0 um pitch, and a strap's array at 1.96 um over the same rail
rect(tm1, 280.0, 400.0, 298.0, 480.0)
rect(tm2, 281.5, 405.0, 296.5, 475.0)
for i in range(6):
    for j in range(20):
        rect(tv2, 282.55 + 2.0 * i, 407.55 + 2.0 * j, 283.45 + 2.0 * i, 408.45 + 2.0 * j)
for i in range(4):
    for j in range(5):
        x = 289.50 + 1.96 * i
        y = 440.30 + 1.96 * j
        rect(tv2, x, y, x + 0.9, y + 0.9)
# A 12 um strap 4 um beside a 20 um wire over 70 um
rect(tm2, 300.0, 600.0, 370.0, 612.0)
rect(tm2, 300.0, 616.0, 370.0, 636.0)

layout.write(str(out / "bad_chip.gds"))
(out / "bad_chip.def").write_text(
    "VERSION 5.8 ;\nDESIGN bad_chip ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000000 1000000 ) ;\nEND DESIGN\n")
(out / "bad_config.tcl").write_text(
    "set sealring_offset 70.0\nset bondpad_size 70.0\nset pad_depth 180.0\nset core_margin 380.0\n")

# Dense Metal2 to Metal5 fill in place of the kit's, inside the seal ring
# klayout -zz -r flow/8_gds_metal_fill.py -rd input=GDS -rd output=GDS
import sys
import time

import pya


def fail(message):
    print(f"8_gds: FAIL, {message}", flush=True)
    sys.exit(1)


for name in ("input", "output"):
    if name not in globals() or callable(globals()[name]):
        fail(f"-rd {name}=... is missing")

started = time.time()
layout = pya.Layout()
layout.read(globals()["input"])
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


METALS = {2: 10, 3: 30, 4: 50, 5: 67}
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
EDGE_SEAL = (39, 0)

# Fill squares sit on a fixed grid and are cut back to the free space, so a
# square may be any size from 1 um up to the full one. Each layer's square
# brings its global density to about 48%, between the 35% and 60% of the
# rules, and keeps empty areas under the 75% that a window may hold.
SQUARE = {2: 3.0, 3: 2.5, 4: 2.5, 5: 2.3}
# A layout whose Metal2 runs short in some window may ask for a larger
# Metal2 square (-rd metal2_square=UM); the default is what release 1.3 used.
if "metal2_square" in globals() and not callable(globals()["metal2_square"]):
    SQUARE[2] = float(globals()["metal2_square"])
PITCH = 3.6
MIN_WIDTH = 1.0
FILL_SPACE = 0.42
WIRE_SPACE = 0.42

# The kit's metal fill goes; its cells are replaced by ours
kit_fill_names = {f"Met{metal}_{size}_FILL_CELL" for metal in METALS for size in ("S", "M")}
removed = 0
for instance in list(top.each_inst()):
    if instance.cell.name in kit_fill_names:
        removed += instance.cell_inst.size()
        instance.delete()
for name in kit_fill_names:
    if layout.has_cell(name):
        layout.delete_cell(layout.cell(name).cell_index())

seal_layer = layout.find_layer(*EDGE_SEAL)
if seal_layer is None:
    fail("no EdgeSeal shapes: the seal ring is missing")
inside = pya.Region(top.begin_shapes_rec(seal_layer)).merged().holes().merged()
if inside.is_empty():
    fail("the seal ring encloses nothing")

# Macros and pads keep their own layouts; no fill goes over them on a
# layer that they use.
MACRO_PREFIXES = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
macros = [instance for instance in top.each_inst() if instance.cell.name.startswith(MACRO_PREFIXES)]

die = top.bbox()
fill_cell = layout.create_cell("baltrum_metal_fill")
die_area = die.area() * dbu * dbu
summary = []
for metal, gds_layer in METALS.items():
    blockers = pya.Region()
    nofill = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != gds_layer or info.datatype == FILL_DATATYPE:
            continue
        shapes = pya.Region(top.begin_shapes_rec(index))
        if info.datatype == NOFILL_DATATYPE:
            nofill += shapes
        else:
            blockers += shapes
    drawn_area = blockers.merged().area() * dbu * dbu

    metal_layer = layout.find_layer(gds_layer, 0)
    for instance in macros:
        if metal_layer is not None and not instance.cell.begin_shapes_rec(metal_layer).at_end():
            nofill.insert(instance.bbox())

    grid = pya.Region()
    side = um(SQUARE[metal])
    step = um(PITCH)
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            grid.insert(pya.Box(x, y, x + side, y + side))

    free = inside - blockers.merged().sized(um(WIRE_SPACE)) - nofill
    pieces = free & grid

    # Drop slivers under the minimum width by opening
    half = um(MIN_WIDTH / 2)
    pieces = (pieces.sized(-half).sized(half) & pieces).merged()

    # A square cut by a wire's keep-out leaves an L or U whose notch the kit's
    # fill rules measure corner to corner, under the fill width or space. Each
    # such piece gives way to the largest rectangle of its trapezoids that
    # still has the minimum width.
    rectangles = pieces.rectangles()
    for polygon in pieces.non_rectangles().each():
        parts = pya.Region(polygon).decompose_trapezoids_to_region(pya.Polygon.TD_simple).rectangles()
        parts = [box for box in (part.bbox() for part in parts.each())
                 if box.width() >= um(MIN_WIDTH) and box.height() >= um(MIN_WIDTH)]
        if parts:
            rectangles.insert(max(parts, key=lambda box: box.area()))
    pieces = rectangles.merged()

    # Rectangles on either side of a keep-out's bevelled corner can still
    # face each other closer than the fill space; both of them go.
    close = pieces.space_check(um(FILL_SPACE))
    if close.count():
        pieces = pieces.not_interacting(close.polygons(1))
    narrow = pieces.width_check(um(MIN_WIDTH)).count()
    close = pieces.space_check(um(FILL_SPACE)).count()
    if narrow or close:
        fail(f"Metal{metal} fill has {narrow} shapes under {MIN_WIDTH} um and {close} gaps under {FILL_SPACE} um")

    fill_layer = layout.layer(gds_layer, FILL_DATATYPE)
    fill_cell.shapes(fill_layer).insert(pieces)
    fill_area = pieces.area() * dbu * dbu
    summary.append(f"Metal{metal} {100 * drawn_area / die_area:.1f}% drawn + {100 * fill_area / die_area:.1f}% fill "
                   f"in {pieces.count()} shapes")

top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells after the fill")
print(f"8_gds: metal fill replaces {removed} of the kit's fill cells: " + ", ".join(summary)
      + f" ({time.time() - started:.0f} s)", flush=True)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(globals()["output"], save)

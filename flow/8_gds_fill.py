# Activ and GatPoly fill in tiles, clear of every placed cell, inside the seal ring
# klayout -zz -r flow/8_gds_fill.py -rd input=GDS -rd output=GDS
import sys

import pya


def fail(message):
    print(f"8_gds: FAIL, {message}", flush=True)
    sys.exit(1)


for name in ("input", "output"):
    if name not in globals() or callable(globals()[name]):
        fail(f"-rd {name}=... is missing")

layout = pya.Layout()
layout.read(globals()["input"])
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Kit layers: drawn, and the filler datatype
ACTIV_FILL = layout.layer(1, 22)
GATPOLY_FILL = layout.layer(5, 22)
EDGE_SEAL = (39, 0)

# One tile holds an Activ square and a GatPoly square beside it. The squares
# keep 1.1 um from each other and from the next tile (GFil.d), well over the
# 0.42 um that Activ fill needs among itself.
TILE_WIDTH = 8.0
TILE_HEIGHT = 4.6
ACTIV_SIDE = 3.5
GATPOLY_WIDTH = 2.3
GAP = 1.1
# Fill keeps this far from every cell, whose device layers stay their own
CELL_CLEARANCE = 1.1

# Inside the seal ring: the holes of its EdgeSeal ring
seal_layer = layout.find_layer(*EDGE_SEAL)
if seal_layer is None:
    fail("no EdgeSeal shapes: the seal ring is missing")
seal = pya.Region(top.begin_shapes_rec(seal_layer)).merged()
inside = seal.holes().merged()
if inside.is_empty():
    fail("the seal ring encloses nothing")

# Clear of every cell that holds device layers; vias hold none, and the seal
# ring is the outer bound already.
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (32, 0), (26, 0), (28, 0)]
device_layers = [layout.find_layer(*pair) for pair in DEVICE_LAYERS]
device_layers = [index for index in device_layers if index is not None]
has_devices = {}
cells = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in has_devices:
        cell = layout.cell(index)
        devices = any(not cell.begin_shapes_rec(layer).at_end() for layer in device_layers)
        has_devices[index] = devices and cell.begin_shapes_rec(seal_layer).at_end()
    if has_devices[index]:
        cells.insert(instance.bbox())

# The seal ring's own Activ and implants lie inside its EdgeSeal ring, so its
# device shapes are kept clear of as well.
seal_devices = pya.Region()
for instance in top.each_inst():
    if not instance.cell.begin_shapes_rec(seal_layer).at_end():
        for layer in device_layers:
            seal_devices.insert(pya.Region(instance.cell.begin_shapes_rec(layer)).transformed(instance.cplx_trans))
allowed = (inside - cells.sized(um(CELL_CLEARANCE)) - seal_devices.sized(um(CELL_CLEARANCE))).merged()

tile = layout.create_cell("baltrum_fill_tile")
tile.shapes(ACTIV_FILL).insert(pya.Box(0, 0, um(ACTIV_SIDE), um(ACTIV_SIDE)))
gatpoly_x = um(ACTIV_SIDE + GAP)
tile.shapes(GATPOLY_FILL).insert(pya.Box(gatpoly_x, 0, gatpoly_x + um(GATPOLY_WIDTH), um(ACTIV_SIDE)))
footprint = pya.Box(0, 0, um(TILE_WIDTH), um(TILE_HEIGHT))

top.fill_region(allowed, tile.cell_index(), footprint, None, None, pya.Vector(), None)
tiles = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())

die = top.bbox()
die_area = die.area() * dbu * dbu
activ_area = tiles * ACTIV_SIDE * ACTIV_SIDE
gatpoly_area = tiles * ACTIV_SIDE * GATPOLY_WIDTH
print(f"8_gds: {tiles} fill tiles, {activ_area / 1e6:.3f} mm2 of Activ and {gatpoly_area / 1e6:.3f} mm2 "
      f"of GatPoly fill on a die of {die_area / 1e6:.3f} mm2", flush=True)
if tiles == 0:
    fail("no fill tile fits")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(globals()["output"], save)

#!/usr/bin/env python3
"""Supply current density at peak against the technology LEF's DC limits."""

import argparse
import bisect
import csv
import math
import re
import sys
from collections import defaultdict

import lefdef

VIA_LANDING = "via landing"
CELL_PIN = "standard-cell pin"
SHAPE_CLASS = {"STRIPE": "strap", "FOLLOWPIN": "rail", "DRCFILL": "patch"}

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.005


def net_wiring(layout, entry):
    """Wires and vias of a special net, each wire with its class: ring side, strap, rail or patch."""
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", layout.text)
    wires, vias = [], []
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NOSHIELD)\s|\bNEW\s", entry)[1:]:
        shape = re.search(r"\+\s*SHAPE\s+(\S+)", part)
        shape = shape.group(1) if shape else ""
        part_wires, part_vias = layout.wiring("+ ROUTED " + part)
        for wire in part_wires:
            if shape == "RING":
                if not die:
                    raise lefdef.ReadError(f"{layout.path}: no DIEAREA to tell the sides of the ring")
                (x0, y0), (x1, y1) = wire["start"], wire["end"]
                if y0 == y1:
                    side = "north" if y0 > (layout.um(die.group(2)) + layout.um(die.group(4))) / 2 else "south"
                else:
                    side = "east" if x0 > (layout.um(die.group(1)) + layout.um(die.group(3))) / 2 else "west"
                wire["kind"] = f"ring, {side}"
            else:
                wire["kind"] = SHAPE_CLASS.get(shape, shape.lower() or "wire")
        wires += part_wires
        vias += part_vias
    return wires, vias


class Tally:
    """Worst share per class of supply metal and via, for a report. A class is keyed by group (metal, via or
    pin), element (ring side, strap, rail, patch, via landing, via name or standard-cell pin), layer and size
    (width in um, or cuts)."""

    def __init__(self):
        self.classes = {}
        self.summary = {}

    def add(self, key, share, text):
        entry = self.classes.setdefault(key, {"share": share, "text": text, "count": 0})
        entry["count"] += 1
        if share > entry["share"]:
            entry["share"], entry["text"] = share, text


def index_wires(wires):
    """Straight wires by layer and direction, sorted on their fixed coordinate."""
    index = defaultdict(list)
    for wire in wires:
        (x0, y0), (x1, y1) = wire["start"], wire["end"]
        kind = wire.get("kind", "")
        if y0 == y1:
            index[wire["layer"], "h"].append((y0, min(x0, x1), max(x0, x1), wire["width"], kind))
        elif x0 == x1:
            index[wire["layer"], "v"].append((x0, min(y0, y1), max(y0, y1), wire["width"], kind))
        else:
            raise lefdef.ReadError(f"diagonal supply wire on {wire['layer']} at {wire['start']}")
    table = {}
    for key, entries in index.items():
        entries.sort()
        table[key] = (entries, [entry[0] for entry in entries], max(entry[3] for entry in entries))
    return table


def segment_wire(table, layer, start, end):
    """Width and class of the widest wire that holds the whole segment, or None."""
    (x0, y0), (x1, y1) = start, end
    if abs(y0 - y1) < TOLERANCE:
        key, fixed, low, high = (layer, "h"), y0, min(x0, x1), max(x0, x1)
    elif abs(x0 - x1) < TOLERANCE:
        key, fixed, low, high = (layer, "v"), x0, min(y0, y1), max(y0, y1)
    else:
        return None
    if key not in table:
        return None
    entries, keys, widest = table[key]
    best = None
    first = bisect.bisect_left(keys, fixed - widest / 2 - TOLERANCE)
    last = bisect.bisect_right(keys, fixed + widest / 2 + TOLERANCE)
    for centre, begin, finish, width, kind in entries[first:last]:
        inside = abs(centre - fixed) <= width / 2 + TOLERANCE
        if inside and begin - width / 2 - TOLERANCE <= low and high <= finish + width / 2 + TOLERANCE:
            if best is None or width > best[0]:
                best = (width, kind)
    return best


class Buckets(defaultdict):
    pairs = ()


def index_vias(placed, definitions):
    buckets = Buckets(list)
    for number, via in enumerate(placed):
        kind = definitions.get(via["name"])
        if kind is None:
            raise lefdef.ReadError(f"via {via['name']} is defined in neither the DEF nor the LEF")
        x, y = via["at"]
        box = [x + kind["box"][0], y + kind["box"][1], x + kind["box"][2], y + kind["box"][3]]
        entry = (number, kind, box)
        for column in range(math.floor(box[0] / 20), math.floor(box[2] / 20) + 1):
            for row in range(math.floor(box[1] / 20), math.floor(box[3] / 20) + 1):
                buckets[kind["bottom"], kind["top"], column, row].append(entry)
    buckets.pairs = {key[:2] for key in buckets}
    return buckets


def find_via(buckets, bottom, top, x, y, margin):
    for column in range(math.floor((x - margin) / 20), math.floor((x + margin) / 20) + 1):
        for row in range(math.floor((y - margin) / 20), math.floor((y + margin) / 20) + 1):
            for number, kind, box in buckets.get((bottom, top, column, row), []):
                if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin:
                    return number, kind
    return None


def via_between(buckets, bottom, top, first, second):
    """The via array that a resistor between two layers stands for.

    The analysis puts a via's nodes on the grid of each layer's shapes, which
    can lie a little outside the array's cuts, so the array is looked for at
    either node and then at the middle, within half the resistor's length."""
    for point in (first, second):
        found = find_via(buckets, bottom, top, *point, TOLERANCE)
        if found:
            return found
    middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
    reach = math.hypot(first[0] - second[0], first[1] - second[1]) / 2
    return find_via(buckets, bottom, top, *middle, reach + TOLERANCE)


class Shapes:
    """Rectangles of the net's wires and via landings, by layer, in buckets of 20 um."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, width, kind=""):
        for column in range(math.floor(box[0] / 20), math.floor(box[2] / 20) + 1):
            for row in range(math.floor(box[1] / 20), math.floor(box[3] / 20) + 1):
                self.buckets[layer, column, row].append((box, width, kind))

    def widest_shape(self, layer, point):
        """Width and class of the widest shape of the layer that holds the point, or None."""
        x, y = point
        best = None
        for box, width, kind in self.buckets.get((layer, math.floor(x / 20), math.floor(y / 20)), []):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                if best is None or width > best[0]:
                    best = (width, kind)
        return best


def net_shapes(wires, placed, definitions):
    shapes = Shapes()
    for wire in wires:
        (x0, y0), (x1, y1) = wire["start"], wire["end"]
        half = wire["width"] / 2
        shapes.add(wire["layer"], [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half],
                   wire["width"], wire.get("kind", ""))
    # A via's landing counts only as wide as its cuts reach.
    for via in placed:
        kind = definitions[via["name"]]
        x, y = via["at"]
        box = [x + kind["box"][0], y + kind["box"][1], x + kind["box"][2], y + kind["box"][3]]
        width = min(box[2] - box[0], box[3] - box[1])
        for layer in (kind["bottom"], kind["top"]):
            shapes.add(layer, box, width, VIA_LANDING)
    return shapes


class Cells:
    """Placed cells of the given classes, by bucket of 20 um."""

    def __init__(self, layout, lef, classes):
        self.buckets = defaultdict(list)
        for name, component in layout.components().items():
            master = lef["macros"].get(component["master"])
            if master is None or master["class"][0] not in classes or component["x"] is None:
                continue
            width, height = master["width"], master["height"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height, name)
            for column in range(math.floor(box[0] / 20), math.floor(box[2] / 20) + 1):
                for row in range(math.floor(box[1] / 20), math.floor(box[3] / 20) + 1):
                    self.buckets[column, row].append(box)

    def at(self, point):
        x, y = point
        for left, bottom, right, top, name in self.buckets.get((math.floor(x / 20), math.floor(y / 20)), []):
            if left - TOLERANCE <= x <= right + TOLERANCE and bottom - TOLERANCE <= y <= top + TOLERANCE:
                return name
        return None


def via_landing(buckets, layer, start, end):
    """Width of the metal under a via array that a segment runs inside: the cut extent across it."""
    (x0, y0), (x1, y1) = start, end
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    found = None
    for bottom, top in buckets.pairs:
        if layer not in (bottom, top):
            continue
        hit = find_via(buckets, bottom, top, *middle, TOLERANCE)
        if hit is None:
            continue
        box = hit[1]["box"]
        across = box[3] - box[1] if abs(y0 - y1) < TOLERANCE else box[2] - box[0]
        found = across if found is None else max(found, across)
    return found


def in_cell(cells, start, end):
    """The cell that holds each end of a segment (two abutting pads may share one)."""
    names = [cells.at(start), cells.at(end)]
    if None in names:
        return None
    return names[0] if names[0] == names[1] else f"{names[0]} and {names[1]}"


def check_net(net, csv_path, layout, lef, share_limit, scale=1.0, tally=None):
    entry = layout.net_entry("SPECIALNETS", net)
    if entry is None:
        raise lefdef.ReadError(f"{layout.path}: no special net {net}")
    wires, placed = net_wiring(layout, entry)
    if not wires:
        raise lefdef.ReadError(f"{layout.path}: special net {net} has no wires")
    table = index_wires(wires)
    buckets = index_vias(placed, layout.vias(lef))
    routing = lefdef.routing_layers(lef)

    worst = {}
    via_current = defaultdict(float)
    via_kind = {}
    unmatched = []
    in_cells = []
    cells = Cells(layout, lef, ("PAD", "BLOCK", "COVER"))
    standard = Cells(layout, lef, ("CORE",))
    shapes = net_shapes(wires, placed, layout.vias(lef))
    across = 0
    in_standard = 0
    rows = 0

    def judge(layer, share, text, key):
        if layer not in worst or share > worst[layer][0]:
            worst[layer] = (share, text)
        if tally is not None:
            tally.add(key, share, text)

    with open(csv_path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != HEADER:
            raise lefdef.ReadError(f"{csv_path}: header is not {','.join(HEADER)}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise lefdef.ReadError(f"{csv_path}:{line}: {len(row)} fields")
            try:
                first = (float(row[1]), float(row[2]))
                second = (float(row[4]), float(row[5]))
                amperes = abs(float(row[6])) * scale
            except ValueError:
                raise lefdef.ReadError(f"{csv_path}:{line}: unparsed number in {row}")
            if not math.isfinite(amperes):
                raise lefdef.ReadError(f"{csv_path}:{line}: current {row[6]}")
            rows += 1
            low, high = row[0], row[3]
            if low not in routing or high not in routing:
                raise lefdef.ReadError(f"{csv_path}:{line}: layer {low} or {high} is no routing layer")
            if low == high:
                found = segment_wire(table, low, first, second)
                if found and found[0]:
                    width, kind = found
                else:
                    width, kind = via_landing(buckets, low, first, second), VIA_LANDING
                where = ""
                if not width:
                    # The analysis also joins nodes of two overlapping shapes, or a
                    # shape and a cell's pin, often on a slant. Such a resistor is
                    # judged at the narrower shape that it touches.
                    ends = [shapes.widest_shape(low, first), shapes.widest_shape(low, second)]
                    touched = [value for value in ends if value and value[0]]
                    if len(touched) == 2:
                        (width, kind), where = min(touched, key=lambda value: value[0]), " across shapes"
                        across += 1
                    elif touched and (cells.at(first if ends[0] is None else second) or
                                      standard.at(first if ends[0] is None else second)):
                        (width, kind), where = touched[0], " into a cell"
                        across += 1
                if not width:
                    cell = in_cell(cells, first, second)
                    if cell:
                        in_cells.append((amperes, f"{low} segment {first} to {second} in {cell}"))
                        continue
                    cell = in_cell(standard, first, second)
                    if cell is None:
                        unmatched.append((amperes, f"{low} segment {first} to {second}"))
                        continue
                    # Inside a standard cell's supply pin, judged at the layer's least width
                    width = lef["layers"][low]["width"]
                    if not width:
                        raise lefdef.ReadError(f"layer {low} has no WIDTH")
                    where = f" in the pin of {cell}"
                    kind = CELL_PIN
                    in_standard += 1
                limit = lef["layers"][low]["dc_limit"]
                if limit is None:
                    raise lefdef.ReadError(f"layer {low} has no DCCURRENTDENSITY")
                density = 1e3 * amperes / width
                key = ("pin" if kind == CELL_PIN else "metal", kind, low, None if kind in (VIA_LANDING, CELL_PIN) else width)
                judge(low, density / limit, f"{density:.3f} mA/um in {width:g} um at {first} to {second}{where}", key)
                continue
            if routing.index(low) > routing.index(high):
                low, high, first, second = high, low, second, first
            if routing.index(high) - routing.index(low) != 1:
                raise lefdef.ReadError(f"{csv_path}:{line}: via resistor from {low} to {high} skips a layer")
            found = via_between(buckets, low, high, first, second)
            if found is None:
                cell = in_cell(cells, first, first)
                if cell:
                    in_cells.append((amperes, f"{low}-{high} via at {first} in {cell}"))
                else:
                    unmatched.append((amperes, f"{low}-{high} via at {first}"))
                continue
            via_current[found[0]] += amperes
            via_kind[found[0]] = (found[1], first)
    if rows == 0:
        raise lefdef.ReadError(f"{csv_path}: no rows")

    # A via array's resistors are summed, then shared out over its cuts.
    for number, amperes in via_current.items():
        kind, at = via_kind[number]
        limit = lef["layers"][kind["cut"]]["dc_limit"]
        if limit is None:
            raise lefdef.ReadError(f"cut layer {kind['cut']} has no DCCURRENTDENSITY")
        per_cut = 1e3 * amperes / kind["cuts"]
        judge(kind["cut"], per_cut / limit, f"{per_cut:.4f} mA per cut over {kind['cuts']} cuts near {at}",
              ("via", placed[number]["name"], kind["cut"], kind["cuts"]))

    print(f"supply-em: {net}: {rows} resistors from {csv_path}, {len(via_current)} via arrays; "
          f"{across} joined two shapes or a shape and a cell, {in_standard} lie in standard cells' pins")
    print(f"{'layer':<10} {'share':>7}  worst")
    failed = False
    for layer in sorted(worst, key=lef["order"].index):
        share, text = worst[layer]
        verdict = "" if share <= share_limit else "  OVER"
        failed |= share > share_limit
        print(f"{layer:<10} {share:7.3f}  {text}{verdict}")
    if in_cells:
        in_cells.sort(reverse=True)
        print(f"supply-em: {net}: {len(in_cells)} resistors lie in the pins of pads and macros and are not judged; "
              f"largest {in_cells[0][0]:.3e} A on {in_cells[0][1]}")
    if unmatched:
        unmatched.sort(reverse=True)
        carrying = [item for item in unmatched if item[0] > 0]
        print(f"supply-em: {net}: {len(unmatched)} resistors match no wire or via of the DEF, "
              f"{len(carrying)} of them carrying current; largest {unmatched[0][0]:.3e} A on {unmatched[0][1]}")
        failed |= bool(carrying)
    if tally is not None:
        tally.summary = {"rows": rows, "via_arrays": len(via_current), "across": across, "in_standard": in_standard,
                         "in_cells": sorted(in_cells, reverse=True), "unmatched": sorted(unmatched, reverse=True),
                         "failed": failed}
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the supply special nets")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF, then any LEF with fixed vias")
    parser.add_argument("--current", required=True, nargs="+", metavar="NET=CSV",
                        help="current table of each supply net, in amperes")
    parser.add_argument("--share", type=float, default=0.48, help="largest share of the DC limit at peak")
    args = parser.parse_args()

    try:
        lef = lefdef.read_lef(args.lef)
        layout = lefdef.Def(args.def_path)
        failed = False
        for item in args.current:
            net, _, path = item.partition("=")
            if not path:
                raise lefdef.ReadError(f"--current {item}: expected NET=CSV")
            failed |= check_net(net, path, layout, lef, args.share)
    except (OSError, lefdef.ReadError) as error:
        print(f"supply-em: FAIL, cannot judge: {error}")
        return 1
    print(f"supply-em: {'FAIL' if failed else 'PASS'}, limit {args.share:g} of the DC limit at peak")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

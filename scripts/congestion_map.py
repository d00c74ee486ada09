#!/usr/bin/env python3
"""Draws the global router's congestion report of baltrum as a picture.

Each gcell that the report names is coloured by usage over capacity, the
worse of its two directions: yellow just over, red at 1.5 times and white at
twice its tracks or more. Gcells the report leaves out are within capacity
and stay dark. SRAMs are outlined grey and the core edge light grey.
"""

import argparse
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_config, read_def, read_lef_sizes, tcl_list  # noqa: E402


def read_report(path):
    cells = []
    usage = capacity = None
    for line in open(path):
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and capacity is not None:
            cells.append([float(value) for value in match.groups()] + [usage / max(capacity, 1)])
            usage = capacity = None
    return cells


def colour(ratio):
    stops = [(1.0, (240, 220, 40)), (1.5, (220, 30, 30)), (2.0, (255, 255, 255))]
    if ratio <= stops[0][0]:
        return stops[0][1]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    config = read_config(args.config, [])
    sizes, _ = read_lef_sizes(tcl_list(config["all_lefs"]))
    design = read_def(args.def_path)
    die = design["die"]
    scale = args.size / (die[2] - die[0])
    width = height = args.size
    pixels = [(16, 16, 60)] * (width * height)

    def box(x1, y1, x2, y2, shade, fill=True):
        left, right = int(x1 * scale), min(width - 1, int(x2 * scale))
        top, bottom = height - 1 - min(height - 1, int(y2 * scale)), height - 1 - int(y1 * scale)
        for row in range(max(top, 0), min(bottom, height - 1) + 1):
            if fill or row in (top, bottom):
                pixels[row * width + left:row * width + right + 1] = [shade] * (right - left + 1)
            else:
                pixels[row * width + left] = shade
                pixels[row * width + right] = shade

    worst = defaultdict(float)
    for x1, y1, x2, y2, ratio in read_report(args.report):
        worst[(x1, y1, x2, y2)] = max(worst[(x1, y1, x2, y2)], ratio)
    for (x1, y1, x2, y2), ratio in worst.items():
        box(x1, y1, x2, y2, colour(ratio))

    rows = design["rows"]
    row_height = float(config["row_height"])
    core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["width"] for r in rows), max(r["y"] for r in rows) + row_height)
    box(*core, (200, 200, 200), fill=False)
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13_"):
            w, h = sizes[component["master"]]
            box(component["x"], component["y"], component["x"] + w, component["y"] + h, (150, 150, 150), fill=False)
    write_png(args.out, pixels, width, height)
    over = [ratio for ratio in worst.values() if ratio > 1.0]
    print("congestion map: %d gcells over capacity, worst usage %.2f of capacity" % (
        len(over), max(over or [0.0])))


if __name__ == "__main__":
    main()

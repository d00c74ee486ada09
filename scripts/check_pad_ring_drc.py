#!/usr/bin/env python3
"""The kit's DRC decks on the band between the pad cells and the core, and the
kit's rule TM2.bR measured there.

The band holds the pads' inner supply rails, the core ring and the straps and
cuts the flow draws between them, where the flow's own TopMetal shapes meet the
pad cells' shapes. The script cuts that band out of the chip's GDS (four
windows, one a side, each widened by a margin so the cut edges fall outside
it), runs the kit's run_drc.py on the cut-out with the main deck and, unless
--main-only, the maximal deck, and counts every marker that touches a window.
It measures TM2.bR itself, since the deck's line for that rule was seen to
report nothing on layouts that break it.
Markers that lie wholly in the margin are the cut's own edges and are counted
apart, not judged.

Fails on any marker in a window, on a deck whose results database is missing,
and on a run that exits non-zero.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

TOP = "pad_ring_band"
# The kit's rule TM2.bR (recommended): 5.0 um of space beside a TopMetal2 line
# wider than 5.0 um where the two run side by side for more than 50.0 um
TM2_BR_SPACE = 5.0
TM2_BR_WIDTH = 5.0
TM2_BR_RUN = 50.0


def config_value(text, name):
    match = re.search(rf"^set {name} ([0-9.]+)", text, re.M)
    if not match:
        sys.exit(f"pad-ring-drc: FAIL no '{name}' in the flow's configuration")
    return float(match.group(1))


def windows(die, inner, outer):
    """Four windows, one a side, that together cover the band once."""
    return [
        db.DBox(inner, inner, outer, die - inner),             # west
        db.DBox(die - outer, inner, die - inner, die - inner),  # east
        db.DBox(outer, inner, die - outer, outer),              # south
        db.DBox(outer, die - outer, die - outer, die - inner),  # north
    ]


def cut_out(gds, boxes, margin, out):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    clip_boxes = [b.enlarged(margin, margin).to_itype(layout.dbu) for b in boxes]
    clips = layout.multi_clip(top.cell_index(), clip_boxes)
    band = layout.create_cell(TOP)
    for index in clips:
        band.insert(db.CellInstArray(index, db.Trans()))
    band.write(out)


def marker_boxes(database, cell_id, box):
    """The marker's box in the top cell's coordinates, along every path to it."""
    cell = database.cell_by_id(cell_id)
    refs = list(cell.each_reference())
    if not refs:
        return [box]
    found = []
    for ref in refs:
        found += marker_boxes(database, ref.parent_cell_id, box.transformed(ref.trans))
    return found


def item_box(item):
    box = db.DBox()
    for value in item.each_value():
        text = value.to_s()
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[-1])]
        for x, y in zip(numbers[0::2], numbers[1::2]):
            box += db.DPoint(x, y)
    return box


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die size")
    parser.add_argument("--config", required=True, help="the flow's configuration, for the pad depth and core margin")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--mp", type=int, default=8)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--main-only", action="store_true")
    parser.add_argument("--drc", default=None, help="the kit's run_drc.py")
    args = parser.parse_args()

    config = Path(args.config).read_text()
    pad_inner = sum(config_value(config, n) for n in ("sealring_offset", "bondpad_size", "pad_depth"))
    core_margin = config_value(config, "core_margin")
    die = None
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = re.findall(r"-?\d+", line)
            die = float(numbers[2]) / dbu
            break
    if die is None:
        sys.exit("pad-ring-drc: FAIL no DIEAREA in the DEF")
    # From 60 um inside the pad cells (their rails) to the core's edge
    inner = pad_inner - 60.0
    boxes = windows(die, inner, core_margin)

    run_dir = Path(args.run_dir)
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()
    band_gds = run_dir / "pad_ring_band.gds"
    cut_out(args.gds, boxes, args.margin, str(band_gds))
    print(f"pad-ring-drc: band from {inner:.1f} to {core_margin:.1f} um inside a die of {die:.2f} um, "
          f"four windows with a {args.margin:.1f} um margin")

    drc = args.drc
    command = [sys.executable, drc, f"--path={band_gds}", f"--topcell={TOP}", f"--run_dir={run_dir}",
               "--run_mode=deep", f"--mp={args.mp}", "--no_density"]
    decks = ["main"]
    if args.main_only:
        command.append("--disable_extra_rules")
    else:
        decks.append("sg13g2_maximal")
    print("pad-ring-drc: " + " ".join(command[1:]))
    result = subprocess.run(command, stdout=open(run_dir / "run_drc.log", "w"), stderr=subprocess.STDOUT)
    log = (run_dir / "run_drc.log").read_text(errors="replace")
    failed = []
    # run_drc.py exits 1 when it found markers, and on its own errors; only
    # the first, with the run finished, lets the markers be judged here.
    finished = "Total DRC Run time" in log
    found_markers = "Violations were detected in the layout" in log
    if result.returncode != 0 and not (result.returncode == 1 and finished and found_markers):
        failed.append(f"run_drc.py exited {result.returncode} (see {run_dir / 'run_drc.log'})")
    if not finished:
        failed.append("run_drc.py did not finish")
    databases = sorted(run_dir.glob("*.lyrdb"))
    if not databases:
        failed.append("no results database")
    # The maximal deck's own closing line
    if "sg13g2_maximal" in decks and "Number of DRC errors for maximum rule set" not in log:
        failed.append("the maximal deck did not run to its end")

    counted = {}
    unparsed = {}
    margin_only = {}
    locations = {}
    for path in databases:
        database = rdb.ReportDatabase("")
        database.load(str(path))
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name().strip("'")
            box = item_box(item)
            if box.empty():
                unparsed[rule] = unparsed.get(rule, 0) + 1
                continue
            placed = marker_boxes(database, item.cell_id(), box)
            inside = [b for b in placed if any(b.touches(w) for w in boxes)]
            if inside:
                counted[rule] = counted.get(rule, 0) + len(inside)
                locations.setdefault(rule, []).extend(b.center() for b in inside)
            else:
                margin_only[rule] = margin_only.get(rule, 0) + len(placed)
        print(f"pad-ring-drc: read {path.name}")

    # TM2.bR, measured here: the deck's own line for it checks the separation
    # between TopMetal2 and its own wide part, two layers that overlap, and it
    # reported nothing on layouts that break the rule.
    band = db.Layout()
    band.read(str(band_gds))
    layer = band.find_layer(134, 0)
    if layer is None:
        failed.append("no TopMetal2 in the band")
    else:
        unit = band.dbu
        metal = db.Region(band.top_cell().begin_shapes_rec(layer)).merged()
        half = int(round(TM2_BR_WIDTH / 2 / unit))
        wide = metal.sized(-half).sized(half)
        pairs = metal.space_check(int(round(TM2_BR_SPACE / unit)), False, db.Metrics.Projection, None,
                                  int(round(TM2_BR_RUN / unit)) + 1, None)
        for pair in pairs.each():
            if not (db.Edges(pair.first).interacting(wide).count() or db.Edges(pair.second).interacting(wide).count()):
                continue
            box = pair.bbox().to_dtype(unit)
            if any(box.touches(w) for w in boxes):
                counted["TM2.bR"] = counted.get("TM2.bR", 0) + 1
                locations.setdefault("TM2.bR", []).append(box.center())
            else:
                margin_only["TM2.bR"] = margin_only.get("TM2.bR", 0) + 1
        print(f"pad-ring-drc: measured TM2.bR (space {TM2_BR_SPACE} um beside a line wider than "
              f"{TM2_BR_WIDTH} um over a run of more than {TM2_BR_RUN} um) on {metal.count()} TopMetal2 shapes")

    for rule in sorted(unparsed):
        failed.append(f"{rule}: {unparsed[rule]} markers without a shape that could be read")
    for rule in sorted(margin_only):
        print(f"pad-ring-drc: margin only, not judged: {rule} {margin_only[rule]}")
    for rule in sorted(counted):
        where = "; ".join(f"({p.x:.3f}, {p.y:.3f})" for p in locations[rule][:4])
        print(f"pad-ring-drc: {rule} {counted[rule]} at {where}")
        failed.append(f"{rule}: {counted[rule]}")
    if failed:
        print("pad-ring-drc: FAIL " + ", ".join(failed))
        sys.exit(1)
    print(f"pad-ring-drc: PASS 0 markers in the band ({', '.join(decks)})")


if __name__ == "__main__":
    main()

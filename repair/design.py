#!/usr/bin/env python3
"""Writes the design description of release 1.5: the 1.3 one, with its RTL,
bench and reference model taken from the patched copies under --prefix, and
the bench files that release 1.5 adds."""
import argparse
import json
import os

# Bench files of release 1.5, each placed after the file it imports from
ADDED_BENCH = [
    ("tb/baltrum_corner_runs.sv", "tb/baltrum_pin_runs.sv"),
    ("tb/baltrum_pin_runs.sv", "tb/baltrum_sync_runs.sv"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--extra-bench", metavar="PLUSARG", action="append",
                    help="make the extra bench (baltrum_xtb) the bench, with these runs")
args = parser.parse_args()

design = json.load(open(args.design))


def patched(path):
    if not path.startswith(("rtl/", "tb/")):
        raise SystemExit("design.py: %s is neither in rtl/ nor tb/" % path)
    copy = os.path.join(args.prefix, path)
    if not os.path.exists(copy):
        raise SystemExit("design.py: no patched copy %s" % copy)
    return copy


bench = list(design["bench"]["files"])
for after, added in ADDED_BENCH:
    if after not in bench:
        raise SystemExit("design.py: %s is not in the bench" % after)
    bench.insert(bench.index(after) + 1, added)

if args.extra_bench:
    bench[bench.index("tb/baltrum_tb.sv")] = "tb/baltrum_xtb.sv"
    design["bench"]["top"] = "baltrum_xtb"
    design["bench"]["plusargs"] = args.extra_bench

design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in bench]
design["model"] = patched(design["model"])

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")

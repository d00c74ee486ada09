#!/usr/bin/env python3
"""Writes the ECO level's design description: the 1.3 one, with its RTL, bench
and reference model taken from the patched copies in the ECO build folder."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def patched(path):
    if not path.startswith(("rtl/", "tb/")):
        raise SystemExit("design.py: %s is neither in rtl/ nor tb/" % path)
    copy = os.path.join(args.prefix, path)
    if not os.path.exists(copy):
        raise SystemExit("design.py: no patched copy %s" % copy)
    return copy


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
# Main runs of the ECO bench, where the patch gives them
runs = os.path.join(args.prefix, "tb", "main_runs.json")
if os.path.exists(runs):
    design["bench"]["plusargs"] = json.load(open(runs))

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")

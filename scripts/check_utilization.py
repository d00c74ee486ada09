#!/usr/bin/env python3
"""Core utilization of a placed design against the target that sets the outline."""

import argparse
import re
import sys
from collections import Counter

import lefdef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="technology, cell, pad and macro LEFs")
    parser.add_argument("--site", default="CoreSite", help="site of the core rows")
    parser.add_argument("--target", type=float, default=0.53)
    parser.add_argument("--above", type=float, default=0.05, help="growth allowed over the target after placement")
    parser.add_argument("--below", type=float, default=0.03)
    args = parser.parse_args()

    try:
        lef = lefdef.read_lef(args.lef)
        layout = lefdef.Def(args.def_path)
        rows = [row for row in layout.rows() if row["site"] == args.site]
        if not rows:
            raise lefdef.ReadError(f"{args.def_path}: no rows of site {args.site}")
        row_height = lef_site_height(args.lef, args.site)
        left = min(row["x"] for row in rows)
        right = max(row["x"] + row["width"] for row in rows)
        bottom = min(row["y"] for row in rows)
        top = max(row["y"] for row in rows) + row_height
        core = (right - left) * (top - bottom)

        area, count, missing = Counter(), Counter(), set()
        for name, component in layout.components().items():
            master = lef["macros"].get(component["master"])
            if master is None:
                missing.add(component["master"])
                continue
            kind = master["class"]
            if kind[0] == "BLOCK":
                group = "macros"
            elif kind[0] != "CORE":
                continue
            elif "SPACER" in kind or "decap" in component["master"]:
                group = "fill and decap (not counted)"
            else:
                group = "standard cells"
            area[group] += master["width"] * master["height"]
            count[group] += 1
        if missing:
            raise lefdef.ReadError("no LEF for " + ", ".join(sorted(missing)[:5]))
        if not count["standard cells"] or not count["macros"]:
            raise lefdef.ReadError(f"{args.def_path}: no standard cells or no macros")
    except (OSError, lefdef.ReadError) as error:
        print(f"utilization: FAIL, cannot judge: {error}")
        return 1

    utilization = (area["standard cells"] + area["macros"]) / core
    print(f"utilization: core {right - left:.2f} x {top - bottom:.2f} um = {core / 1e6:.4f} mm2 ({len(rows)} rows)")
    for group in sorted(area):
        print(f"utilization: {group:<30} {count[group]:>7} {area[group] / 1e6:9.4f} mm2")
    low, high = args.target - args.below, args.target + args.above
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"utilization: {verdict}, {100 * utilization:.2f}% of the core against the {100 * args.target:.0f}% target "
          f"(band {100 * low:.0f}% to {100 * high:.0f}%)")
    return 0 if verdict == "PASS" else 1


def lef_site_height(paths, site):
    for path in paths:
        with open(path, errors="replace") as stream:
            match = re.search(rf"^SITE\s+{site}\s*$(.*?)^END\s+{site}", stream.read(), re.M | re.S)
        if match:
            return float(re.search(r"SIZE\s+\S+\s+BY\s+(\S+)", match.group(1)).group(1))
    raise lefdef.ReadError(f"no SITE {site} in the LEFs")


if __name__ == "__main__":
    sys.exit(main())

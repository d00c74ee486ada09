#!/usr/bin/env python3
"""Breaks a placed DEF or a setting as a case file says, and expects check_floorplan.py to reject it."""

import argparse
import os
import re
import subprocess
import sys


def mutate(text, name, fraction_x, fraction_y, orient):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = int(die.group(3)) - int(die.group(1)), int(die.group(4)) - int(die.group(2))
    escaped = re.escape(name.replace("/", "\\/"))
    entry = re.compile(r"(-\s+%s\s+\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+)(\S+)" % escaped, re.S)
    x, y = int(width * float(fraction_x)) // 10 * 10, int(height * float(fraction_y)) // 10 * 10
    text, count = entry.subn(lambda m: "%s%d %d%s%s" % (m.group(1), x, y, m.group(4), orient), text, count=1)
    if count != 1:
        sys.exit("case: no component %s in the DEF" % name)
    return text


def shift(text, name, step_x, step_y):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    escaped = re.escape(name.replace("/", "\\/"))
    entry = re.compile(r"(-\s+%s\s+\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*)(-?\d+)\s+(-?\d+)" % escaped, re.S)
    moved = lambda m: "%s%d %d" % (m.group(1), int(m.group(2)) + round(float(step_x) * units),
                                    int(m.group(3)) + round(float(step_y) * units))
    text, count = entry.subn(moved, text, count=1)
    if count != 1:
        sys.exit("case: no component %s in the DEF" % name)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    base = open(args.def_path).read()
    failures = 0
    for case in args.cases:
        text, overrides, expected = base, [], []
        for line in open(case):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "place":
                text = mutate(text, *words[1:5])
            elif words[0] == "move":
                text = shift(text, *words[1:4])
            elif words[0] == "set":
                overrides += ["--set", "%s=%s" % (words[1], words[2])]
            elif words[0] == "expect":
                expected.append(line.split(None, 1)[1].strip())
            else:
                sys.exit("%s: unknown line %r" % (case, line))
        bad_def = os.path.join(args.work, os.path.basename(case) + ".def")
        open(bad_def, "w").write(text)
        run = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_floorplan.py"),
                              "--def", bad_def, "--config", args.config] + overrides, capture_output=True, text=True)
        missing = [line for line in expected if line not in run.stdout]
        if run.returncode == 0 or missing:
            failures += 1
            print("%s: NOT rejected as expected (exit %d, missing %s)" % (case, run.returncode, missing))
            print(run.stdout)
        else:
            print("%s: rejected, with %s" % (case, "; ".join(expected)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Before-and-after table of the functional ECO, from the ECO stage's figures
and log, its DRC report, and the utilization of the start and final DEFs."""

import argparse
import re
import shlex
import subprocess
import sys


def figures_of(path):
    found = {}
    for line in open(path):
        key, _, value = line.rstrip("\n").partition(" ")
        found[key] = value
    return found


def slacks_of(log):
    """{(tag, figure): value} from the 'eco: figure TAG NAME' blocks of the log:
    the least slack over the path groups, or the total of report_tns."""
    found = {}
    current = None
    for line in open(log):
        match = re.match(r"eco: figure (\w+) (\w+)", line)
        if match:
            current = match.groups() if match.group(2) != "end" else None
            continue
        if current is None:
            continue
        tns = re.match(r"tns (?:max|min) (-?[\d.]+)", line)
        if tns:
            found[current] = float(tns.group(1))
            continue
        # report_checks -format end: endpoint (cell), required, arrival, slack (MET or VIOLATED)
        row = re.search(r"\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$", line)
        if row:
            value = float(row.group(3))
            found[current] = min(value, found.get(current, value))
    return found


def utilization(command, path):
    if not command:
        return "n/a"
    run = subprocess.run(shlex.split(command) + ["--def", path], capture_output=True, text=True)
    match = re.search(r"(\d+(?:\.\d+)?)\s*%", run.stdout + run.stderr)
    return match.group(1) + "%" if match else "n/a"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--start-log", required=True)
    parser.add_argument("--utilization", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = figures_of(f"{args.build}/10_eco.figures")
    log = f"{args.build}/10_eco.log"
    slacks = slacks_of(log)
    text = open(log).read()
    drc_text = open(f"{args.build}/10_eco.drc.rpt").read()
    drc = len(re.findall(r"violation type", drc_text, re.I))
    copied = int(figures["copied"])
    flops = int(figures["flops"])
    leaf = int(figures.get("leaf", 0))
    lockup = int(figures["lockup"])
    diodes = int(figures["diodes"])
    repair = int(figures["repair"])
    swept = int(figures["swept"])
    added = copied + flops + leaf + lockup + diodes + repair
    cone = re.search(r"eco: (\d+) cone cells copied, (\d+) new flops, (\d+) endpoint pins moved", text)
    held = re.findall(r"eco: (\d+) pins on dont_touch nets", text)

    def slack(tag, name):
        value = slacks.get((tag, name))
        return "n/a" if value is None else f"{value:+.3f}"

    rows = [
        ("cells added (all kinds below)", "", added),
        ("  copied cone cells, prefix eco14_cell_", "", copied),
        ("  new flip-flops (scan twins, synthesized names)", "", flops),
        ("  new clock leaf buffers, prefix eco14_clkbuf_leaf_", "", leaf),
        ("  lockup latches, scan_lockup_eco14_*", "", lockup),
        ("  repair buffers and gates (the repair's own names)", "", repair),
        ("  antenna diodes", "", diodes),
        ("cells removed (swept gates)", "", swept),
        ("start cells moved", "", figures["moved"]),
        ("start cells resized", "", figures["resized"]),
        ("endpoint pins moved onto copied cones", "", cone.group(3) if cone else "n/a"),
        ("nets routed again by the ECO stage (sign-off's frozen check counts", "", figures["rerouted"]),
        ("  every net whose wires differ, nets_rerouted)", "", ""),
        ("fillers removed / added", f"{figures['fillers_before']} before",
         f"{figures['fillers_removed']} / {figures['fillers_added']} ({figures['fillers_after']} after)"),
        ("WNS setup, slow (ns)", slack("start", "wns_slow"), slack("after", "wns_slow")),
        ("WNS setup, fast (ns)", slack("start", "wns_fast"), slack("after", "wns_fast")),
        ("TNS setup (ns)", slack("start", "tns"), slack("after", "tns")),
        ("worst hold, slow (ns)", slack("start", "hold_slow"), slack("after", "hold_slow")),
        ("worst hold, fast (ns)", slack("start", "hold_fast"), slack("after", "hold_fast")),
        ("TNS hold (ns)", slack("start", "tns_hold"), slack("after", "tns_hold")),
        ("DRC violations after detailed routing", "0 (1.3)", drc),
        ("antenna nets left (rounds)", "0", f"{figures['antenna_left']} ({figures['antenna_rounds']})"),
        ("utilization", utilization(args.utilization, args.start_def),
         utilization(args.utilization, f"{args.build}/10_eco.def")),
    ]
    with open(args.out, "w") as out:
        out.write("Release 1.4 functional ECO on the 1.3 routed database (build/baltrum/7_eco.odb)\n")
        out.write("Timing: the flow's own extraction, functional mode, slow and fast corners, before (1.3) and after\n\n")
        out.write(f"{'figure':58s} {'before':>14s}  {'after'}\n")
        for name, before, after in rows:
            out.write(f"{name:58s} {str(before):>14s}  {after}\n")
        out.write("\n")
        out.write(f"scan: new flops at the end of chain {figures['chain']} (build/eco/baltrum/10_eco.chains)\n")
        out.write(f"clock: {figures['clock']}\n")
        out.write(f"reset: {figures['reset']}\n")
        if held:
            out.write(f"copied pins on held (dont_touch) start nets: {held[0]}\n")
    print(open(args.out).read())


if __name__ == "__main__":
    sys.exit(main())

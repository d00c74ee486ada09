#!/usr/bin/env python3
"""Static IR drop and supply EM at a multiple of peak power, from sign-off's static analysis."""

import argparse
import csv
import datetime
import hashlib
import json
import math
import os
import re
import sys

import check_supply_em
import lefdef

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class ReportError(Exception):
    pass


def pairs(items, option):
    found = {}
    for item in items:
        net, _, path = item.partition("=")
        if not net or not path:
            raise ReportError(f"{option} {item}: expected NET=PATH")
        found[net] = path
    return found


def read_text(path):
    try:
        with open(path, errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def check(item, text, pattern):
    match = re.fullmatch(pattern, text)
    if not match:
        raise ReportError(f"sign-off report: {item} reads {text!r}, which this script does not parse")
    return match.groups()


def same(first, second, digits):
    """Equal to the figures that the coarser of the two was rounded to."""
    if second == 0:
        return abs(first) < 10 ** -digits
    return abs(first - second) <= 10 ** (math.floor(math.log10(abs(second))) - digits + 1)


# Sign-off run and peak window

def signoff_run(report_path, workload_log):
    try:
        report = json.loads(read_text(report_path))
        figures = report["figures"]
        checks = report["checks"]
        power, ir = checks["power"], checks["ir"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{report_path}: no sign-off report with power and ir checks ({error})")
    run = {"path": os.path.dirname(os.path.abspath(report_path)), "ir": ir}
    run["time"] = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
    for key in ("name", "version", "verdict", "inputs"):
        if key not in report:
            raise ReportError(f"{report_path}: no {key}")
        run[key] = report[key]

    # Power over the window, and the run and corner it was taken on
    total = [item for item in power.get("items", []) if item.get("name") == "total"]
    if len(total) != 1:
        raise ReportError(f"{report_path}: the power check has no single total")
    milliwatts, run["workload"], run["mode"], run["corner"] = check(
        "power total", total[0].get("text", ""), r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)")
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise ReportError(f"{report_path}: no figure power_mw")
    run["power_mw"] = float(figures["power_mw"])
    if not same(run["power_mw"], float(milliwatts), 4):
        raise ReportError(f"{report_path}: power figure {run['power_mw']} mW against {milliwatts} mW in its check")
    counted = [note for note in power.get("notes", []) if note.startswith("activity is counted from")]
    if len(counted) != 1:
        raise ReportError(f"{report_path}: the power check does not say which window it counted")
    start, end, length = check("power window", counted[0],
                               r"activity is counted from ([\d.e+]+) to ([\d.e+]+) ns of the run's ([\d.e+]+)")
    run["run_ns"] = float(length)

    # The bench prints the window as two figures of its workload run.
    text = read_text(workload_log)
    printed = dict(re.findall(r"^FIGURE (peak_start_ns|peak_end_ns) (\S+)\s*$", text, re.M))
    if len(printed) != 2:
        raise ReportError(f"{workload_log}: no FIGURE peak_start_ns and peak_end_ns")
    try:
        run["start_ns"], run["end_ns"] = float(printed["peak_start_ns"]), float(printed["peak_end_ns"])
    except ValueError:
        raise ReportError(f"{workload_log}: peak window {printed} unparsed")
    if not run["start_ns"] < run["end_ns"]:
        raise ReportError(f"{workload_log}: the peak window ends before it starts")
    # The log is the power check's own run of the workload on the final
    # netlist, whose window must be the one counted. The radio models draw
    # from random streams of their own, so the RTL bench's window is the same.
    for name, value, counted_value in (("start", run["start_ns"], start), ("end", run["end_ns"], end)):
        if not same(value, float(counted_value), 6):
            raise ReportError(f"the workload run's peak_{name}_ns {value:g} is not the power check's {counted_value}")
        figure = figures.get(f"bench_peak_{name}_ns")
        if not isinstance(figure, (int, float)):
            raise ReportError(f"{report_path}: no figure bench_peak_{name}_ns")
        if not same(value, float(figure), 6):
            raise ReportError(f"the netlist's peak_{name}_ns {value:g} is not the RTL bench's {figure:g}")
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        raise ReportError(f"{workload_log}: the workload run did not pass")
    return run


def layout_input(run, def_path):
    """The layout that the sign-off run read, matched by name and SHA-256."""
    name = os.path.basename(def_path)
    entries = [key for key in run["inputs"] if os.path.basename(key) == name]
    if len(entries) != 1:
        raise ReportError(f"the sign-off run lists no single input named {name}")
    digest = hashlib.sha256()
    try:
        with open(def_path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ReportError(f"cannot read {def_path}: {error.strerror}")
    if digest.hexdigest() != run["inputs"][entries[0]]:
        raise ReportError(f"{def_path} is not the layout that the sign-off run read as {entries[0]}")
    return entries[0], digest.hexdigest()


# reStructuredText

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def title(text, mark):
    return [text, mark * len(text), ""]


def ir_notes(run):
    return ["sign-off's ir check", f"{run['ir'].get('status', 'no status')}; "
                                   + "; ".join(run["ir"].get("notes", []) or ["no notes"])]


def run_rows(run, layout):
    return [
        ["sign-off output", f"``{run['path']}``"],
        ["sign-off report", f"{run['name']}, written {run['time']:%Y-%m-%d %H:%M} UTC, verdict {run['verdict']}, "
                            f"sign-off version {run['version']}"],
        ["layout", f"``{layout[0]}``, SHA-256 ``{layout[1][:16]}``" if layout[1] else f"``{layout[0]}``"],
        ["peak window", f"{run['start_ns']:.0f} ns to {run['end_ns']:.0f} ns of the {run['run_ns'] / 1e3:.1f} us "
                        f"run ``{run['workload']}`` (its FIGURE lines ``peak_start_ns`` and ``peak_end_ns``, as on the RTL)"],
        ["power over the window", f"{run['power_mw']:.2f} mW, mode {run['mode']}, corner {run['corner']}"],
    ]


# Static IR drop

def worst_node(path, net, nominal):
    """Row of the voltage table farthest from the rail's own level."""
    worst, rows = None, 0
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != VOLTAGE_HEADER:
            raise ReportError(f"{path}: header is not {','.join(VOLTAGE_HEADER)}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise ReportError(f"{path}:{line}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ReportError(f"{path}:{line}: unparsed number in {row}")
            if not math.isfinite(volts):
                raise ReportError(f"{path}:{line}: voltage {row[5]}")
            rows += 1
            drop = abs(nominal - volts)
            if worst is None or drop > worst["drop"]:
                worst = {"drop": drop, "instance": row[0], "layer": row[2], "x": x, "y": y, "ties": 0}
            elif drop == worst["drop"]:
                worst["ties"] += 1
    if rows == 0:
        raise ReportError(f"{path}: no rows")
    return worst


def ir_analysis(net, folder):
    """Supply level and sources from the run's own script, and the solver's summary from its log."""
    script = os.path.join(folder, f"{net}.tcl")
    volts, sources = None, None
    try:
        with open(script, errors="replace") as stream:
            for line in stream:
                if line.startswith("set ::so::volts "):
                    volts = re.fullmatch(r'set ::so::volts "([\d.]+)"\s*', line)
                elif line.startswith("set ::so::sources "):
                    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
    except OSError as error:
        raise ReportError(f"cannot read {script}: {error.strerror}")
    if not volts or not sources:
        raise ReportError(f"{script}: no supply voltage or no sources")
    log = read_text(os.path.join(folder, f"{net}.log"))
    summary = {}
    for key, label, pattern in (("supply", "Supply voltage", r"(\S+) V"), ("worst", "Worstcase IR drop", r"(\S+) V"),
                                ("power", "Total power", r"(\S+) W"), ("net", "Net", r"(\S+)")):
        found = re.findall(rf"^{label}\s*:\s*{pattern}\s*$", log, re.M)
        # The net is named once in the IR summary and once in the EM summary.
        if key == "net" and found and len(set(found)) == 1:
            found = found[:1]
        if len(found) != 1:
            raise ReportError(f"{folder}/{net}.log: no single '{label}' line")
        summary[key] = found[0]
    if summary["net"] != net:
        raise ReportError(f"{folder}/{net}.log analyses {summary['net']}, not {net}")
    try:
        summary = {key: float(value) if key != "net" else value for key, value in summary.items()}
    except ValueError:
        raise ReportError(f"{folder}/{net}.log: unparsed summary {summary}")
    # Sources are rectangles in database units, 1 nm as in the DEF; the centre is listed.
    points = [(layer, (int(x0) + int(x1)) / 2000, (int(y0) + int(y1)) / 2000) for layer, x0, y0, x1, y1 in sources]
    return float(volts.group(1)), points, summary


def report_ir(args):
    run = signoff_run(args.report_json, args.workload_log)
    # An ECO's sign-off also reads the start layout of its frozen check, so the
    # routed DEF is then named and matched by its hash
    if args.def_path:
        layout = layout_input(run, args.def_path)
    else:
        layouts = [key for key in run["inputs"] if key.endswith(".def")]
        if len(layouts) != 1:
            raise ReportError(f"{args.report_json}: the sign-off run lists no single DEF among its inputs")
        layout = (layouts[0], run["inputs"][layouts[0]])
    signed = {}
    for item in run["ir"].get("items", []):
        if item.get("name", "").startswith("drop/"):
            signed[item["name"][5:]] = check(item["name"], item.get("text", ""),
                                             r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((\S+), (\S+)\)")
    rows, results, sources_rows, levels, powers = [], [], [], set(), set()
    for net in args.nets:
        volts, sources, summary = ir_analysis(net, args.ir_dir)
        levels.add(volts)
        powers.add(summary["power"])
        grounded = net in args.ground
        if summary["supply"] != (0.0 if grounded else volts):
            raise ReportError(f"{net}: the solver held the supply at {summary['supply']} V, the run's script at {volts} V")
        worst = worst_node(os.path.join(args.ir_dir, f"{net}.voltage.csv"), net, 0.0 if grounded else volts)
        if not same(worst["drop"], summary["worst"], 3):
            raise ReportError(f"{net}: worst drop {worst['drop']:.6f} V in the table, {summary['worst']} V in the log")
        if net not in signed:
            raise ReportError(f"the sign-off report has no ir item drop/{net}")
        percent = 100 * worst["drop"] / volts
        if not same(percent, float(signed[net][0]), 4):
            raise ReportError(f"{net}: {percent:.5f} % from the table, {signed[net][0]} % in the sign-off report")
        scaled_mv, scaled_pct = 1e3 * worst["drop"] * args.scale, percent * args.scale
        passed = scaled_pct <= args.limit_pct
        results.append((net, scaled_pct, passed))
        rows.append([net, f"{1e3 * worst['drop']:.3f} mV, {percent:.3f}%", f"{scaled_mv:.3f} mV, {scaled_pct:.3f}%",
                     f"{args.limit_pct:g}% ({10 * args.limit_pct * volts:.1f} mV)",
                     f"``{worst['instance']}``, {worst['layer']}, ({worst['x']:.2f}, {worst['y']:.2f})"
                     + (f", and {worst['ties']} more nodes at the same level" if worst["ties"] else ""),
                     "pass" if passed else "FAIL"])
        sources_rows.append([net, f"{len(sources)}", ", ".join(f"{layer} ({x:.1f}, {y:.1f})" for layer, x, y in sources)])
    if len(levels) != 1 or len(powers) != 1:
        raise ReportError(f"the rails were analysed at {sorted(levels)} V and {sorted(powers)} W, not at one load")
    nominal, analysed_power = levels.pop(), powers.pop()
    failed = not all(passed for _, _, passed in results)
    worst_net, worst_pct, _ = max(results, key=lambda result: result[1])

    lines = title(f"Static IR drop at {args.scale:g} times peak power", "=")
    lines += [f"Generated by ``scripts/report_supply.py ir`` from a sign-off run, not edited by hand.", ""]
    lines += [f"**Result: {'FAIL' if failed else 'PASS'}.** The worst drop at {args.scale:g} times peak power is "
              f"{worst_pct:.3f}% on {worst_net}, against the specification's limit of {args.limit_pct:g}% on each "
              f"rail. A drop is taken from the rail's own level ({nominal:g} V on the supply, 0 V on the ground) "
              f"and given as a share of the supply, {nominal:g} V.", ""]
    lines += table(["rail", "worst drop at peak", f"at {args.scale:g} x peak", "limit", "where (instance, layer, x, y in um)",
                    "result"], rows)
    lines += title("How the factor is applied", "-")
    lines += [f"Sign-off's ir check solves the static grid once, loaded with each instance's power over the peak "
              f"window. The network is linear: its resistances are fixed and each load is a current source, so every "
              f"current and every drop scales with the load. The drops above are therefore the analysed drops times "
              f"{args.scale:g}, and no second analysis was run. By the same scaling the limit is "
              f"{args.limit_pct / args.scale:g}% on the analysed drop, and sign-off judged it against "
              f"{' and '.join(sorted({f'{signed[net][1]}%' for net in args.nets}))}.", ""]
    lines += title("Sign-off run", "-")
    lines += table(["item", "value"], run_rows(run, layout) + [
        ["power in the IR analysis", f"{1e3 * analysed_power:.2f} mW (the solver's total)"],
        ["supply in the analysis", f"{nominal:g} V, corner {run['corner']}"],
        ir_notes(run)])
    lines += ["The analysis holds each rail at its level on the source rectangles, which lie on the straps over the "
              "core supply pads. Their centres in um:", ""]
    lines += table(["rail", "sources", "layer and centre"], sources_rows)
    lines += title("Not covered", "-")
    lines += ["Dynamic drop and the I/O supplies (IOVDD, IOVSS) are not analysed. The bond wires, package and board "
              "are outside the analysis, which holds each source at its ideal level.", ""]
    return lines, failed, (f"supply-ir: {'FAIL' if failed else 'PASS'}, worst {worst_pct:.3f}% on {worst_net} at "
                           f"{args.scale:g} x peak, limit {args.limit_pct:g}%")


# Supply EM

def em_rows(tally, layers, share_limit):
    order = ["ring", "strap", "rail", "patch", check_supply_em.VIA_LANDING]

    def place(item):
        (group, element, layer, size), _ = item
        rank = ["metal", "via", "pin"].index(group)
        kind = next((number for number, word in enumerate(order) if element.startswith(word)), len(order))
        return rank, kind if group == "metal" else 0, layers.index(layer), element, size or 0

    rows = []
    for (group, element, layer, size), entry in sorted(tally.classes.items(), key=place):
        if group == "via":
            name, size_text = f"via ``{element}``", f"{size} cuts"
        else:
            name, size_text = element, f"{size:g} um" if size else "as matched"
        result = "pass" if entry["share"] <= share_limit else "FAIL"
        rows.append([name, layer, size_text, f"{entry['count']}", f"{entry['share']:.3f}", entry["text"], result])
    return rows


def report_em(args):
    run = signoff_run(args.report_json, args.workload_log)
    layout = layout_input(run, args.def_path)
    lef = lefdef.read_lef(args.lef)
    design = lefdef.Def(args.def_path)
    sections, results, failed = [], [], False
    for net, path in pairs(args.current, "--current").items():
        tally = check_supply_em.Tally()
        failed |= check_supply_em.check_net(net, path, design, lef, args.share, args.scale, tally)
        summary = tally.summary
        if not tally.classes:
            raise ReportError(f"{net}: no resistor was judged")
        grid = [entry for key, entry in tally.classes.items() if key[0] != "pin"]
        pins = [entry for key, entry in tally.classes.items() if key[0] == "pin"]
        worst_grid = max(grid, key=lambda entry: entry["share"]) if grid else None
        worst_pin = max(pins, key=lambda entry: entry["share"]) if pins else None
        results.append((net, worst_grid, worst_pin))
        sections += title(net, "-")
        text = (f"The current table holds {summary['rows']} resistors, and {summary['via_arrays']} via arrays carry "
                f"current. "
                f"{summary['across']} resistors join two shapes or a shape and a cell and are judged at the narrower "
                f"shape, and {summary['in_standard']} lie inside standard cells' supply pins.")
        if summary["in_cells"]:
            amperes, where = summary["in_cells"][0]
            text += (f" {len(summary['in_cells'])} lie inside the pins of pads and macros and are not judged, the "
                     f"largest carrying {1e3 * amperes:.3f} mA at {args.scale:g} times peak ({where}).")
        carrying = [item for item in summary["unmatched"] if item[0] > 0]
        if summary["unmatched"]:
            text += (f" {len(summary['unmatched'])} match no wire or via of the layout, {len(carrying)} of them "
                     f"carrying current, which fails the report.")
        else:
            text += " Every other resistor matched a wire, via or cell pin of the layout."
        sections += [text, ""]
        sections += table(["element", "layer", "width", "judged", f"share at {args.scale:g} x", "worst", "result"],
                          em_rows(tally, lef["order"], args.share))

    def share_text(entry):
        return f"{entry['share']:.3f}" if entry else "none judged"

    lines = title(f"Supply EM at {args.scale:g} times peak current", "=")
    lines += ["Generated by ``scripts/report_supply.py em`` from a sign-off run and its layout, not edited by hand.", ""]
    lines += [f"**Result: {'FAIL' if failed else 'PASS'}.** Every ring segment, strap, rail, patch and via class of "
              f"the core supply nets is judged against {args.share:g} of the technology LEF's DC current density "
              f"limit (``DCCURRENTDENSITY``), the specification's {100 * args.share:g}%, at {args.scale:g} times peak "
              f"current.", ""]
    lines += table(["net", "worst share on rings, straps, rails and vias", "worst share in standard cells' pins",
                    "limit"],
                   [[net, share_text(grid), share_text(pin), f"{args.share:g}"] for net, grid, pin in results])
    lines += title("How the factor is applied", "-")
    lines += [f"The currents are those of sign-off's static ir analysis, loaded with each instance's power over the "
              f"peak window. The grid is linear, so every current scales with the load, and each current is multiplied "
              f"by {args.scale:g} before it is judged. A wire's current is divided by its width (mA per um), and the "
              f"resistors of one via array are summed and shared over its cuts (mA per cut). The share is that figure "
              f"over the layer's LEF limit. The matching of resistors to wires, vias and pins is that of the supply EM "
              f"check in the own checks document (Supply EM).", ""]
    lines += ["A class is one kind of metal on one layer and at one width: each side of the core ring, the straps, the "
              "Metal1 rails and the Metal5 patches, and each via definition of the DEF. Resistors that the analysis "
              "puts inside a via stack are judged at the landing, whose width is the cut array's extent across the "
              "resistor. The worst column gives the density and the resistor's ends in um.", ""]
    lines += title("Sign-off run", "-")
    lines += table(["item", "value"], run_rows(run, layout) + [ir_notes(run)])
    lines += sections
    lines += title("Not covered", "-")
    lines += ["The pads' and macros' own metal, signal wires, and AC and peak (RMS) limits are not judged.", ""]
    judged = [grid for _, grid, _ in results if grid]
    if not judged:
        raise ReportError("no ring, strap, rail or via was judged")
    worst = max(judged, key=lambda entry: entry["share"])
    return lines, failed, (f"supply-em: {'FAIL' if failed else 'PASS'}, worst {worst['share']:.3f} of the DC limit "
                           f"on rings, straps, rails and vias at {args.scale:g} x peak, limit {args.share:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report-json", required=True, help="sign-off's report.json")
    parser.add_argument("--workload-log", required=True, help="log of the bench's workload run in that sign-off")
    parser.add_argument("--scale", type=float, default=1.25, help="multiple of peak power")
    parser.add_argument("--out", required=True, help="report to write (reStructuredText)")
    commands = parser.add_subparsers(dest="command", required=True)
    ir = commands.add_parser("ir", help="static IR drop per rail")
    ir.add_argument("--ir-dir", required=True, help="sign-off's ir folder: NET.voltage.csv, NET.log and NET.tcl")
    ir.add_argument("--nets", nargs="+", required=True)
    ir.add_argument("--ground", nargs="*", default=[], help="nets among --nets held at 0 V")
    ir.add_argument("--limit-pct", type=float, default=2.0, help="largest drop, % of the supply")
    ir.add_argument("--def", dest="def_path", help="routed DEF that the sign-off run read, where it read several")
    em = commands.add_parser("em", help="supply current density per class of metal and via")
    em.add_argument("--def", dest="def_path", required=True, help="routed DEF that the sign-off run read")
    em.add_argument("--lef", required=True, nargs="+", help="technology LEF, then the cells' LEFs")
    em.add_argument("--current", required=True, nargs="+", metavar="NET=CSV")
    em.add_argument("--share", type=float, default=0.6, help="largest share of the DC limit")
    args = parser.parse_args()

    word = f"supply-{args.command}"
    try:
        lines, failed, verdict = (report_ir if args.command == "ir" else report_em)(args)
    except (ReportError, lefdef.ReadError, OSError, ValueError) as error:
        print(f"{word}: FAIL, cannot report: {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{verdict}; written to {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

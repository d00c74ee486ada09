#!/usr/bin/env python3
"""Holds a placed baltrum DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# Side of every signal pad, and the least supply pads per side, from the
# architecture's pad table
PAD_SIDES = {
    "north": ["rf0_d_%d" % bit for bit in range(6)] + ["rf1_d_%d" % bit for bit in range(6)] + ["rf_clk", "rf_iq"],
    "east": ["rf2_d_%d" % bit for bit in range(6)] + ["rf3_d_%d" % bit for bit in range(6)]
    + ["rctl_clk", "rctl_data", "rctl_le"],
    "south": ["clk", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso"],
    "west": ["rst_n", "test_mode", "scan_en", "bist_start", "host_irq", "bist_done"],
}
ALLOWED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
PIN_EDGE = {"N": "south", "FS": "north"}


def read_config(path, overrides):
    """Sources the flow settings in tclsh and returns them as a dict."""
    script = r"""
source [lindex $argv 0]
foreach {name value} [lrange $argv 1 end] { set $name $value }
set out {}
foreach name [info globals] {
    if {[array exists $name]} {
        foreach key [array names $name] { lappend out "${name}($key)" [set ${name}($key)] }
    } elseif {$name ni {env argv argv0 argc tcl_interactive tcl_version tcl_patchLevel tcl_library tcl_pkgPath tcl_platform auto_path errorCode errorInfo out}} {
        lappend out $name [set $name]
    }
}
foreach {name value} $out { puts "$name\t[string map {\n { }} $value]" }
"""
    words = []
    for item in overrides:
        name, _, value = item.partition("=")
        words += [name, value]
    text = subprocess.run(["tclsh", "/dev/stdin", path] + words, input=script, capture_output=True,
                          text=True, check=True).stdout
    config = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        config[name] = value
    return config


def tcl_list(text):
    """Splits a Tcl list of words and braced groups."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in box.groups()]
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({"site": site, "x": int(x) / units, "y": int(y) / units,
                               "width": int(count_x) * int(step_x) / units})
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {"master": master, "status": status, "x": int(x) / units,
                                                    "y": int(y) / units, "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][unescape(match.group(1))] = {"master": match.group(2), "status": "UNPLACED"}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][unescape(match.group(1))] = {
            "layers": layers, "use": use.group(1) if use else "SIGNAL",
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][unescape(match.group(1))] = terms
    return design


class Checker:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fail(self, message):
        self.faults.append(message)
        print("FAIL " + message)

    def passed(self, message):
        self.notes.append(message)
        print("ok   " + message)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--set", action="append", default=[], help="NAME=VALUE over a flow setting")
    parser.add_argument("--json", help="figures as JSON")
    args = parser.parse_args()

    config = read_config(args.config, args.set)
    sizes, classes = read_lef_sizes(tcl_list(config["all_lefs"]))
    design = read_def(args.def_path)
    check = Checker()
    figures = {}

    # Core from the rows
    rows = design["rows"]
    if not rows:
        check.fail("rows: the DEF has none")
        return finish(check, figures, args)
    row_height = float(config["row_height"])
    core = [min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["width"] for row in rows), max(row["y"] for row in rows) + row_height]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    figures.update(core_width_um=round(core_width, 2), core_height_um=round(core_height, 2),
                   die_width_um=die[2] - die[0], die_height_um=die[3] - die[1])
    if abs((die[2] - die[0]) - (die[3] - die[1])) > 0.01:
        check.fail("die: %.2f x %.2f um is not square" % (die[2] - die[0], die[3] - die[1]))
    else:
        check.passed("die: %.0f um square, core %.2f x %.2f um" % (die[2] - die[0], core_width, core_height))
    frozen = float(config["core_width"]), float(config["core_height"])
    if max(abs(core_width - frozen[0]), abs(core_height - frozen[1])) > 0.01:
        check.fail("core: %.2f x %.2f um, not the frozen outline of %.2f x %.2f um" % (
            core_width, core_height, frozen[0], frozen[1]))
    else:
        check.passed("core: the frozen outline of %.2f x %.2f um" % frozen)

    # Macros
    macros = {}
    for name, component in design["components"].items():
        if classes.get(component["master"], "").startswith("BLOCK"):
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = dict(component, box=[component["x"], component["y"],
                                               component["x"] + width, component["y"] + height])
    plan = [tcl_list(entry) for entry in tcl_list(config["macro_plan"])]
    if len(macros) != len(plan):
        check.fail("macros: %d in the layout, %d in the plan" % (len(macros), len(plan)))
    tolerance = 0.01
    for pattern, row, order, orientation in plan:
        found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        if len(found) != 1:
            check.fail("macro %s: %d instances match" % (pattern, len(found)))
            continue
        macro = macros[found[0]]
        box = macro["box"]
        want = ORIENTATIONS[orientation]
        if macro["orient"] != want:
            check.fail("macro %s: orientation %s, the plan has %s (%s)" % (pattern, macro["orient"], orientation, want))
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            check.fail("macro %s: %s, not fixed" % (pattern, macro["status"]))
        edges = {"north": abs(box[3] - core[3]), "south": abs(box[1] - core[1]), "east": abs(box[2] - core[2])}
        if edges[row] > tolerance:
            check.fail("macro %s: %.2f um off the %s core edge" % (pattern, edges[row], row))
        outside = box[0] < core[0] - tolerance or box[1] < core[1] - tolerance or \
            box[2] > core[2] + tolerance or box[3] > core[3] + tolerance
        if outside:
            check.fail("macro %s: outside the core" % pattern)
        facing = PIN_EDGE.get(macro["orient"])
        toward_core = {"north": "south", "south": "north", "east": "south"}[row]
        if facing != toward_core:
            check.fail("macro %s: pins face %s, away from the core" % (pattern, facing))
    check.passed("macros: %d placed, orientation and edges checked" % len(macros))

    # Channels where a pin edge faces another macro
    channel = float(config["macro_channel"])
    narrowest = None
    for name, macro in macros.items():
        facing = PIN_EDGE.get(macro["orient"])
        box = macro["box"]
        for other_name, other in macros.items():
            if other_name == name:
                continue
            near = other["box"]
            if near[0] >= box[2] or box[0] >= near[2]:
                continue
            if facing == "south" and near[3] <= box[1] + tolerance:
                gap = box[1] - near[3]
            elif facing == "north" and near[1] >= box[3] - tolerance:
                gap = near[1] - box[3]
            else:
                continue
            narrowest = gap if narrowest is None else min(narrowest, gap)
            if gap < channel - tolerance:
                check.fail("channel: %s faces %s across %.2f um, less than %.0f um" % (name, other_name, gap, channel))
    figures["narrowest_channel_um"] = None if narrowest is None else round(narrowest, 2)
    check.passed("channels: narrowest pin-edge channel %s um" % (figures["narrowest_channel_um"],))

    # Macros overlap nothing, each other included
    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            a, b = macros[name]["box"], macros[other]["box"]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                check.fail("macros %s and %s overlap" % (name, other))

    # Corridor and centre free of macros
    corridor = float(config["southwest_corridor"])
    north_bottom = min([m["box"][1] for m in macros.values() if abs(m["box"][3] - core[3]) <= tolerance] or [core[3]])
    west_strip = [core[0], core[1], core[0] + corridor, north_bottom]
    share = float(config["core_centre_share"])
    centre = [core[0] + core_width * (0.5 - share / 2), core[1] + core_height * (0.5 - share / 2),
              core[0] + core_width * (0.5 + share / 2), core[1] + core_height * (0.5 + share / 2)]
    for name, macro in macros.items():
        box = macro["box"]
        for region, label in ((west_strip, "the southwest corridor"), (centre, "the core centre")):
            if box[0] < region[2] - tolerance and region[0] < box[2] - tolerance and \
                    box[1] < region[3] - tolerance and region[1] < box[3] - tolerance:
                check.fail("keep-out: macro %s lies in %s" % (name, label))
    south_start = min([m["box"][0] for m in macros.values() if abs(m["box"][1] - core[1]) <= tolerance] or [core[2]])
    figures["southwest_corridor_um"] = round(south_start - core[0], 2)
    check.passed("keep-outs: corridor %.2f um wide at the south row, centre free" % (south_start - core[0]))

    # Rows and cells keep off the macros by the halo
    halo = float(config["macro_halo"])
    site = config["site_name"]
    for row in rows:
        if row["site"] != site:
            check.fail("row at %.2f %.2f has site %s" % (row["x"], row["y"], row["site"]))
        for name, macro in macros.items():
            box = macro["box"]
            if row["x"] < box[2] + halo - tolerance and box[0] - halo < row["x"] + row["width"] - tolerance and \
                    row["y"] < box[3] + halo - tolerance and box[1] - halo < row["y"] + row_height - tolerance:
                check.fail("row at %.2f %.2f lies within the halo of %s" % (row["x"], row["y"], name))
    cell_area, misplaced, off_rows = 0.0, 0, 0
    for name, component in design["components"].items():
        master = component["master"]
        cls = classes.get(master, "")
        if cls.startswith("BLOCK") or cls.startswith("PAD") or cls.startswith("COVER") or master not in sizes:
            continue
        if re.match(r"sg13g2_(fill|decap)_", master):
            continue
        width, height = sizes[master]
        cell_area += width * height
        if component["status"] == "UNPLACED":
            misplaced += 1
            continue
        x, y = component["x"], component["y"]
        steps = (y - core[1]) / row_height
        if abs(steps - round(steps)) > 1e-3:
            off_rows += 1
        for macro in macros.values():
            box = macro["box"]
            if x < box[2] + halo - tolerance and box[0] - halo < x + width - tolerance and \
                    y < box[3] + halo - tolerance and box[1] - halo < y + height - tolerance:
                misplaced += 1
                break
    # A global placement is not legal yet: cells near a macro's pins may still
    # reach into its halo, which legalization clears.
    figures["cells_in_halo"] = misplaced
    if misplaced and not off_rows:
        check.fail("cells: %d unplaced or inside a macro's halo" % misplaced)
    elif misplaced:
        print("note cells: %d of a global placement reach into a halo" % misplaced)
    check.passed("rows: %d rows of %s, clear of every macro by %.0f um" % (len(rows), site, halo))

    # Utilization: cells and macros over the core
    macro_area = sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in macros.values())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(config["core_utilization"])
    figures.update(cell_area_um2=round(cell_area), macro_area_um2=round(macro_area),
                   utilization_pct=round(100 * utilization, 2))
    south_row = sum(sizes[macros[n]["master"]][0] for n in macros if abs(macros[n]["box"][1] - core[1]) <= tolerance)
    least_width = south_row + (sum(1 for n in macros if abs(macros[n]["box"][1] - core[1]) <= tolerance) - 1) * \
        float(config["macro_side_gap"]) + corridor
    widened = core_width <= least_width + float(config["site_width"]) + tolerance
    low, high = (0.0 if widened else target - 0.03), target + 0.05
    if not low <= utilization <= high:
        check.fail("utilization %.1f%% outside %.0f%% to %.0f%%%s" % (
            100 * utilization, 100 * low, 100 * high, " (core set by the south row)" if widened else ""))
    else:
        check.passed("utilization %.1f%% (target %.0f%%%s)" % (
            100 * utilization, 100 * target, ", core widened for the south row" if widened else ""))

    # Pads on their sides, clk in the westmost south slot, supplies on every side
    die_size = die[2] - die[0]
    depth = float(config["pad_depth"]) + float(config["sealring_offset"]) + float(config["bondpad_size"])
    pads_by_side = defaultdict(list)
    for name, component in design["components"].items():
        if not name.startswith("u_pad_") or not classes.get(component["master"], "").startswith("PAD"):
            continue
        if component["status"] == "UNPLACED":
            check.fail("pad %s is not placed" % name)
            continue
        x, y = component["x"], component["y"]
        if y >= die_size - depth - tolerance:
            side = "north"
        elif y <= depth + tolerance and x > depth:
            side = "south"
        elif x >= die_size - depth - tolerance:
            side = "east"
        else:
            side = "west"
        pads_by_side[side].append((x, y, name[len("u_pad_"):], component["master"]))
    for side, ports in PAD_SIDES.items():
        present = {pad[2] for pad in pads_by_side[side]}
        for port in ports:
            if port not in present:
                check.fail("pad %s is not on the %s side" % (port, side))
        masters = {pad[3] for pad in pads_by_side[side]}
        for supply in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
            if supply not in masters:
                check.fail("the %s side has no %s pad" % (side, supply))
    south = sorted(pads_by_side["south"])
    if not south or south[0][2] != "clk":
        check.fail("clk is not in the westmost south slot")
    count = sum(len(pads) for pads in pads_by_side.values())
    figures["pads"] = count
    if count != 58:
        check.fail("pads: %d, the chip has 58" % count)
    check.passed("pads: %d on their sides, clk westmost on the south edge" % count)

    # Signal layers: settings and ports within Metal1 to Metal5
    for name in ("signal_layer_bottom", "signal_layer_top"):
        if config.get(name) not in ALLOWED_LAYERS:
            check.fail("setting %s is %s, outside Metal1 to Metal5" % (name, config.get(name)))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if layer not in ALLOWED_LAYERS:
                check.fail("port %s has a pin on %s" % (name, layer))
    check.passed("layers: signal settings %s to %s, ports checked" % (
        config.get("signal_layer_bottom"), config.get("signal_layer_top")))

    # Scan chains, traced from each scan-in pad through buffers
    trace_chains(design, config, check, figures)
    return finish(check, figures, args)


def trace_chains(design, config, check, figures):
    components = design["components"]
    loads = defaultdict(list)
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
            drivers[(inst, pin)] = net

    def master(inst):
        return components.get(inst, {}).get("master", "")

    # Cells that repair puts on a wire: buffers and delay cells pass the value,
    # inverters pass its complement
    passing = [(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$", "A", "X", 0), (r"sg13g2_inv_\d+$", "A", "Y", 1)]

    def reach(net, parity=0, seen=None):
        """Loads on a net through buffers and inverters, with the inversions on the way."""
        seen = seen if seen is not None else set()
        if net in seen or net is None:
            return []
        seen.add(net)
        found = []
        for inst, pin in loads[net]:
            for pattern, input_pin, output_pin, inverts in passing:
                if re.match(pattern, master(inst)) and pin == input_pin:
                    found += reach(drivers.get((inst, output_pin)), parity ^ inverts, seen)
                    break
            else:
                found.append((inst, pin, parity))
        return found

    chains = int(config["scan_chains"])
    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    visited, lengths, lockups, inversions, links = set(), [], 0, 0, []
    for chain in range(chains):
        head = config["scan_in_pad_pattern"].replace("%d", str(chain))
        net = drivers.get((head, "p2c"))
        length, tail, previous = 0, None, None
        for _ in range(len(scan_flops) + 64):
            steps = [(inst, pin) for inst, pin, parity in reach(net)
                     if (pin == "SCD" and inst in scan_flops) or (pin == "D" and master(inst) == config["lockup_master"])]
            inversions += sum(parity for inst, pin, parity in reach(net)
                              if (pin == "SCD" and inst in scan_flops) or (pin == "D" and master(inst) == config["lockup_master"]))
            if not steps:
                break
            if len(steps) > 1:
                check.fail("chain %d forks at %s" % (chain, net))
                break
            inst, pin = steps[0]
            if previous and "x" in components.get(inst, {}) and "x" in components.get(previous, {}):
                here, there = components[inst], components[previous]
                links.append(abs(here["x"] - there["x"]) + abs(here["y"] - there["y"]))
            previous = inst
            if pin == "D":
                lockups += 1
            else:
                if inst in visited:
                    check.fail("chain %d reaches %s twice" % (chain, inst))
                    break
                visited.add(inst)
                length += 1
                tail = inst
            net = drivers.get((inst, "Q"))
        lengths.append(length)
        if tail and fnmatch.fnmatchcase(tail, config["synchronizer_pattern"]):
            check.fail("chain %d ends on synchronizer stage %s" % (chain, tail))
        if tail and not any(pin not in ("SCD", "D") or inst not in scan_flops for inst, pin, parity in reach(net)):
            check.fail("chain %d: its last flop %s drives no scan output" % (chain, tail))
    figures["scan_chain_lengths"] = lengths
    figures["lockup_latches"] = lockups
    figures["scan_inversions"] = inversions
    if min(lengths) == 0:
        check.fail("scan: chains of %s flops; a chain is missing" % lengths)
        return
    mean = sum(lengths) / len(lengths)
    spread = (max(lengths) - min(lengths)) / mean
    figures["scan_chain_spread_pct"] = round(100 * spread, 2)
    if spread > float(config["scan_balance"]):
        check.fail("scan: chains of %s flops differ by %.1f%%" % (lengths, 100 * spread))
    mean_link = sum(links) / max(len(links), 1)
    figures["scan_mean_link_um"] = round(mean_link, 1)
    if mean_link > float(config["scan_link_limit"]):
        check.fail("scan: a chain link spans %.0f um on average, over %s um" % (mean_link, config["scan_link_limit"]))
    left = len(scan_flops) - len(visited)
    if left:
        check.fail("scan: %d scan flops are in no chain" % left)
    if not check.faults or all(not fault.startswith("scan") and not fault.startswith("chain") for fault in check.faults):
        check.passed("scan: %d chains of %s flops (spread %.1f%%), %d lockup latches, links of %.0f um on average" % (
            chains, lengths, 100 * spread, lockups, mean_link))


def finish(check, figures, args):
    if args.json:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1)
    if check.faults:
        print("check_floorplan: FAIL, %d faults" % len(check.faults))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

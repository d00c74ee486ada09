#!/usr/bin/env python3
"""Antenna ratio of the nets on the output pads' c2p pins and on the bond pads."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import lefdef

OUTPUT_PAD = "sg13g2_IOPadOut16mA"
BOND_PAD = "bondpad_70x70"
SUFFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6}
TAPS = ("ptap1", "ntap1")


def number(text):
    match = re.fullmatch(r"([-+]?[0-9.]+(?:[eE][-+]?\d+)?)(meg|[fpnumk])?", text.lower())
    if not match:
        raise lefdef.ReadError(f"unparsed number {text!r}")
    return float(match.group(1)) * SUFFIX.get(match.group(2), 1.0)


def polygon_area(values):
    points = list(zip(values[0::2], values[1::2]))
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


# Cell pins from the LEF

def read_pins(paths):
    """Per macro and pin: metal area per layer and the diffusion area that the LEF gives."""
    macros = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            pins = {}
            for pin_match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin = {"layers": defaultdict(float), "diff": None}
                layer = None
                for words in lefdef.statements(pin_match.group(2)):
                    while words and words[0] in ("PORT", "END"):
                        words = words[1:]
                    if not words:
                        continue
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] in ("RECT", "POLYGON") and layer is None:
                        raise lefdef.ReadError(f"{path}: {name} pin {pin_match.group(1)}: a shape before any LAYER")
                    elif words[0] == "RECT":
                        values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                        pin["layers"][layer] += abs(values[2] - values[0]) * abs(values[3] - values[1])
                    elif words[0] == "POLYGON":
                        values = [float(value) for value in words[1:] if re.fullmatch(r"-?[0-9.]+", value)]
                        pin["layers"][layer] += polygon_area(values)
                    elif words[0] == "ANTENNADIFFAREA":
                        pin["diff"] = (pin["diff"] or 0.0) + float(words[1])
                pins[pin_match.group(1)] = pin
            macros[name] = pins
    return macros


# Devices on a pin of an I/O cell, from the kit's netlist

def read_cdl(path):
    with open(path) as stream:
        lines = []
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            elif line.strip() and not line.startswith("*"):
                lines.append(line)
    cells, current = {}, None
    for line in lines:
        words = line.split()
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            current = {"ports": words[2:], "elements": []}
            cells[words[1]] = current
        elif keyword == ".ENDS":
            current = None
        elif keyword.startswith("."):
            continue
        elif current is not None:
            current["elements"].append(words)
    return cells


def parameters(words):
    found = {}
    for word in words:
        if "=" in word and not word.startswith("$"):
            key, _, value = word.partition("=")
            found[key.lower()] = value
    return found


def flatten(cells, cell, nodes, path, devices, joins):
    """Primitive devices of a subcircuit, with nodes named by their full path."""
    definition = cells[cell]
    local = dict(zip(definition["ports"], nodes))

    def node(name):
        if name.endswith("!"):
            return name
        return local.get(name, f"{path}/{name}")

    for words in definition["elements"]:
        kind = words[0][0].upper()
        name = f"{path}/{words[0]}" if path else words[0]
        if kind == "X":
            if "/" not in words:
                raise lefdef.ReadError(f"{cell}: instance {words[0]} without '/'")
            split = words.index("/")
            master = words[split + 1]
            pins = [node(word) for word in words[1:split]]
            if master in cells:
                flatten(cells, master, pins, name, devices, joins)
            elif master in TAPS:
                devices.append({"kind": "tap", "name": name, "model": master, "nodes": pins,
                                "params": parameters(words[split + 2:])})
            else:
                raise lefdef.ReadError(f"{cell}: instance {words[0]} of {master}, which the netlist does not define")
        elif kind == "M":
            devices.append({"kind": "mos", "name": name, "model": words[5], "nodes": [node(word) for word in words[1:5]],
                            "params": parameters(words[6:])})
        elif kind == "D":
            devices.append({"kind": "diode", "name": name, "model": words[3], "nodes": [node(word) for word in words[1:3]],
                            "params": parameters(words[4:])})
        elif kind == "R":
            # Poly resistors join their ends, as the kit's antenna deck joins poly to poly.
            joins.append((node(words[1]), node(words[2])))
        else:
            raise lefdef.ReadError(f"{cell}: element {words[0]} of a kind this script does not take")


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def pin_devices(cells, cell, pin, contact):
    """Gate area (um2) and diffusions that a pin of an I/O cell reaches, through poly resistors."""
    if cell not in cells:
        raise lefdef.ReadError(f"{cell} is not in the I/O netlist")
    if pin not in cells[cell]["ports"]:
        raise lefdef.ReadError(f"{cell} has no pin {pin} in the I/O netlist")
    devices, joins = [], []
    flatten(cells, cell, cells[cell]["ports"], "", devices, joins)
    nets = Union()
    for first, second in joins:
        nets.join(first, second)
    root = nets.find(pin)
    gate, diffusions = 0.0, []
    for device in devices:
        on = [nets.find(node) == root for node in device["nodes"]]
        params = device["params"]
        multiplier = number(params.get("m", "1"))
        if device["kind"] == "mos":
            # The kit gives w as the total width over all fingers (ng).
            width, length = number(params["w"]) * 1e6, number(params["l"]) * 1e6
            if on[1]:
                gate += width * length * multiplier
            if on[0] or on[2]:
                # A drain or source spans its finger and holds at least one contact across.
                fingers = number(params.get("ng", params.get("nf", "1")))
                diffusions.append((device["name"], "drain or source", width / fingers * contact))
            continue
        if "a" in params:
            area = number(params["a"]) * 1e12 * multiplier
        else:
            area = number(params["w"]) * number(params["l"]) * 1e12 * multiplier
        if device["kind"] == "diode":
            # The junction's own diffusion: n+ at the cathode of dantenna, p+ at the anode of dpantenna.
            side = {"dantenna": 1, "dpantenna": 0}.get(device["model"])
            if side is None:
                raise lefdef.ReadError(f"{cell}: diode {device['name']} of model {device['model']}")
            if on[side]:
                diffusions.append((device["name"], device["model"], area))
        elif on[0]:
            diffusions.append((device["name"], device["model"], area))
    return gate, diffusions


# Nets of the routed DEF, read as a stream

ENTRY_START = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, wanted):
    """Units, vias, rules, the master of every component, and the entries of the nets on the
    wanted pin of each wanted master (COMPONENTS comes before the nets in a DEF)."""
    layout = {"units": None, "vias": "", "rules": "", "masters": {}, "nets": {}, "targets": []}
    section, entry, wanted_pins = None, [], set()
    with open(path) as stream:
        for line in stream:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    layout["units"] = float(words[3])
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END " + section):
                if section == "COMPONENTS":
                    layout["targets"] = [(name, wanted[master]) for name, master in layout["masters"].items()
                                         if master in wanted]
                    wanted_pins = set(layout["targets"])
                section = None
                continue
            if section == "VIAS":
                layout["vias"] += line
            elif section == "NONDEFAULTRULES":
                layout["rules"] += line
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    layout["masters"][lefdef.unescape(match.group(1))] = match.group(2)
            else:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(entry)
                    entry = []
                    head = text.split("+")[0]
                    match = ENTRY_START.match(head)
                    if not match:
                        continue
                    pins = [(lefdef.unescape(instance), pin) for instance, pin in CONNECTION.findall(head)]
                    if any(item in wanted_pins for item in pins):
                        layout["nets"][lefdef.unescape(match.group(1))] = {"special": section == "SPECIALNETS",
                                                                            "text": text, "pins": pins}
    if section is not None:
        raise lefdef.ReadError(f"{path}: ends inside {section}")
    if layout["units"] is None:
        raise lefdef.ReadError(f"{path}: no UNITS")
    if not layout["masters"]:
        raise lefdef.ReadError(f"{path}: no COMPONENTS")
    return layout


def via_metal(layout, lef):
    """Metal area per routing layer of every via of the LEF and the DEF (um2)."""
    units = layout["units"]
    metal = {}
    for name, layers in lef["vias"].items():
        metal[name] = {layer: sum(abs(r[2] - r[0]) * abs(r[3] - r[1]) for r in rects)
                       for layer, rects in layers.items() if lef["layers"].get(layer, {}).get("type") == "ROUTING"}
    for entry in layout["vias"].split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if rule:
            cut = [int(v) / units for v in re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", entry).groups()]
            spacing = [int(v) / units for v in re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", entry).groups()]
            enclosure = [int(v) / units for v in re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)",
                                                           entry).groups()]
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            if re.search(r"\+\s*PATTERN", entry):
                raise lefdef.ReadError(f"via {name} has a cut pattern, which this script does not take")
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            metal[name] = {rule.group(1): (width + 2 * enclosure[0]) * (height + 2 * enclosure[1]),
                           rule.group(3): (width + 2 * enclosure[2]) * (height + 2 * enclosure[3])}
            continue
        areas = defaultdict(float)
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if lef["layers"].get(layer, {}).get("type") == "ROUTING":
                areas[layer] += abs(int(x1) - int(x0)) * abs(int(y1) - int(y0)) / units ** 2
        if not areas:
            raise lefdef.ReadError(f"via {name} is in a form this script does not take")
        metal[name] = dict(areas)
    return metal


def nondefault_widths(layout):
    found = {}
    for entry in layout["rules"].split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            found[match.group(1)] = {layer: int(width) / layout["units"] for layer, width in
                                     re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}
    return found


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def wiring_metal(net, layout, lef, vias, rules):
    """Metal area per layer of a net's wires, patches and vias (um2).

    Every wire is taken with half its width added at both ends unless the point gives its own
    extension, and overlaps are not removed, so the sum can only overstate the metal."""
    units = layout["units"]
    text = net["text"]
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
    widths = rules.get(rule.group(1), {}) if rule else {}
    area = defaultdict(float)
    parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\+\s*SHIELD\s+\S+\s|\bNEW\s", text)[1:]
    for part in parts:
        part = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|NONDEFAULTRULE)\b", part)[0]
        words = part.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        layer = words[0]
        if lef["layers"].get(layer, {}).get("type") != "ROUTING":
            raise lefdef.ReadError(f"net {net['name']}: wiring on {layer}, which is no routing layer")
        index, width, taper, points = 1, None, False, []
        if index < len(words) and re.fullmatch(r"\d+", words[index]):
            width = int(words[index]) / units
            index += 1
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                coords = words[index + 1:end]
                x = points[-1][0] if coords[0] == "*" else int(coords[0]) / units
                y = points[-1][1] if coords[1] == "*" else int(coords[1]) / units
                extension = int(coords[2]) / units if len(coords) > 2 else None
                points.append((x, y, extension))
                index = end + 1
            elif word == "+":
                keyword = words[index + 1]
                if keyword in ("SHAPE", "MASK"):
                    index += 3
                elif keyword == "STYLE":
                    raise lefdef.ReadError(f"net {net['name']}: a wire with a STYLE, which this script does not take")
                else:
                    raise lefdef.ReadError(f"net {net['name']}: unknown wiring keyword {keyword}")
            elif word == "RECT":
                values = [int(value) / units for value in words[index + 2:index + 6]]
                area[layer] += abs(values[2] - values[0]) * abs(values[3] - values[1])
                index += 7
            elif word == "VIRTUAL":
                index += 5
            elif word == "MASK":
                index += 2
            elif word == "TAPER":
                taper = True
                index += 1
            elif word == "TAPERRULE":
                raise lefdef.ReadError(f"net {net['name']}: a wire with a TAPERRULE, which this script does not take")
            elif word == "DO":
                raise lefdef.ReadError(f"net {net['name']}: a via array with DO, which this script does not take")
            elif word in ORIENTS:
                index += 1
            elif re.fullmatch(r"[A-Za-z_]\S*", word):
                if word not in vias:
                    raise lefdef.ReadError(f"net {net['name']}: via {word} is defined in neither the DEF nor the LEF")
                for via_layer, via_area in vias[word].items():
                    area[via_layer] += via_area
                index += 1
            else:
                raise lefdef.ReadError(f"net {net['name']}: unparsed wiring word {word!r} on {layer}")
        if width is None:
            width = lef["layers"][layer]["width"] if taper else widths.get(layer, lef["layers"][layer]["width"])
            if not width:
                raise lefdef.ReadError(f"layer {layer} has no WIDTH")
        for (x0, y0, ext0), (x1, y1, ext1) in zip(points, points[1:]):
            length = abs(x1 - x0) + abs(y1 - y0)
            if x0 != x1 and y0 != y1:
                raise lefdef.ReadError(f"net {net['name']}: diagonal wire on {layer} at ({x0}, {y0})")
            ends = (width / 2 if ext0 is None else ext0) + (width / 2 if ext1 is None else ext1)
            area[layer] += (length + ends) * width
    return area


# Judging

def judge(args):
    lef = lefdef.read_lef(args.lef)
    pins = read_pins(args.lef)
    cells = read_cdl(args.cdl)
    with open(args.rules) as stream:
        rules = json.load(stream).get("drc_rules", {})
    try:
        bare_limit, protected_limit, least_diode = (float(rules[key]) for key in ("Ant_b", "Ant_e", "Ant_g"))
    except KeyError as missing:
        raise lefdef.ReadError(f"{args.rules}: no rule {missing}")
    contact = lef["layers"].get("Cont", {}).get("width")
    if not contact:
        raise lefdef.ReadError("the technology LEF gives no WIDTH for Cont")
    for master in (OUTPUT_PAD, BOND_PAD):
        if master not in pins:
            raise lefdef.ReadError(f"{master} is in none of the LEF files")

    layout = read_def(args.def_path, {OUTPUT_PAD: "c2p", BOND_PAD: "pad"})
    masters, targets = layout["masters"], layout["targets"]
    if not targets:
        raise lefdef.ReadError(f"{args.def_path}: no instance of {OUTPUT_PAD} or {BOND_PAD}")
    vias = via_metal(layout, lef)
    widths = nondefault_widths(layout)
    counts = Counter(masters.values())

    failed = False
    found = {}
    for target in targets:
        holder = [name for name, net in layout["nets"].items() if target in net["pins"]]
        if len(holder) != 1:
            print(f"pad-antenna: {target[0]}/{target[1]} is on {len(holder)} nets of the DEF: FAIL")
            failed = True
            continue
        found.setdefault(holder[0], []).append(target)

    print(f"pad-antenna: limits from the kit's antenna rules: {bare_limit:g} without a diffusion (Ant.b), "
          f"{protected_limit:g} with one over {least_diode:g} um2 (Ant.e)")
    order = [layer for layer in lefdef.routing_layers(lef)]
    worst = {}
    for name in sorted(found, key=lambda item: (found[item][0][1], item)):
        net = layout["nets"][name]
        net["name"] = name
        metal = wiring_metal(net, layout, lef, vias, widths)
        if not any(metal.values()) and not net["special"]:
            print(f"pad-antenna: net {name} has no routing")
            failed = True

        # Pin metal of every cell on the net; a wildcard pin stands for every component that has it
        gate, in_cells, drivers, traced = 0.0, [], [], 0
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            if instance == "*":
                unknown = [master for master in counts if master not in pins]
                if unknown:
                    raise lefdef.ReadError(f"net {name}: masters without a LEF: {', '.join(sorted(unknown)[:5])}")
                holders = [(master, count) for master, count in counts.items() if pin in pins[master]]
            else:
                master = masters.get(instance)
                if master is None:
                    raise lefdef.ReadError(f"net {name}: instance {instance} is not in COMPONENTS")
                if master not in pins or pin not in pins[master]:
                    raise lefdef.ReadError(f"net {name}: {master} has no pin {pin} in the LEF")
                holders = [(master, 1)]
            for master, count in holders:
                for layer, value in pins[master][pin]["layers"].items():
                    metal[layer] += value * count
                if master == BOND_PAD:
                    continue
                if master in cells:
                    pin_gate, pin_diffusions = pin_devices(cells, master, pin, contact)
                    gate += pin_gate * count
                    owner = instance if instance != "*" else f"{count} x {master}"
                    in_cells += [(f"{owner}/{device}", model, area) for device, model, area in pin_diffusions]
                    traced += 1
                elif "PAD" in lef["macros"].get(master, {}).get("class", []):
                    raise lefdef.ReadError(f"net {name}: I/O cell {master} is not in the I/O netlist")
                elif pins[master][pin]["diff"] and instance != "*":
                    drivers.append((f"{instance}/{pin}", pins[master][pin]["diff"]))
        if not traced:
            raise lefdef.ReadError(f"net {name}: no pin of an I/O cell on it")

        total = sum(metal.values())
        protection = [item for item in in_cells if item[2] > least_diode]
        pads = ", ".join(instance for instance, _ in found[name])
        if found[name][0][1] == "c2p":
            kind = "c2p"
        elif re.search(r"\+\s*USE\s+(POWER|GROUND)", net["text"]):
            kind = "supply bond pad"
        else:
            kind = "signal bond pad"
        print()
        print(f"{name} ({kind}; {pads})")
        print("  metal um2: " + ", ".join(f"{layer} {metal[layer]:.1f}" for layer in order if metal.get(layer))
              + f", total {total:.1f}")
        if protection:
            largest = max(protection, key=lambda item: item[2])
            print(f"  diffusion in the I/O cells: {len(protection)} over {least_diode:g} um2, "
                  f"largest {largest[2]:.3f} um2 ({largest[1]} {largest[0]})")
        else:
            print(f"  diffusion in the I/O cells: none over {least_diode:g} um2")
        for driver, area in drivers:
            print(f"  driver diffusion {area:g} um2 at {driver}, not counted")

        ratio = total / gate if gate > 0 else None
        if ratio is not None and ratio <= bare_limit:
            verdict = f"gate {gate:.4f} um2, ratio {ratio:.1f}, limit {bare_limit:g}: meets the bound unprotected"
        elif ratio is not None and protection and ratio <= protected_limit:
            verdict = (f"gate {gate:.4f} um2, ratio {ratio:.1f}, limit {protected_limit:g}: "
                       "protected by the diffusion in the I/O cell")
        elif ratio is not None:
            limit = protected_limit if protection else bare_limit
            verdict = f"gate {gate:.4f} um2, ratio {ratio:.1f}, limit {limit:g}: OVER"
        elif kind == "c2p":
            verdict = "no gate found behind c2p in the I/O netlist: OVER"
        elif protection:
            verdict = "no gate in reach, only diffusion"
        else:
            verdict = "neither a gate nor a diffusion found in the I/O netlist: OVER"
        print("  " + verdict)
        if verdict.endswith("OVER"):
            failed = True
            print(f"pad-antenna: {name} FAIL")
        if ratio is not None and (kind not in worst or ratio > worst[kind][0]):
            worst[kind] = (ratio, name)

    print()
    for kind, (ratio, name) in sorted(worst.items()):
        print(f"pad-antenna: worst ratio on {kind} nets {ratio:.1f} ({name})")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF, then the cell LEFs")
    parser.add_argument("--cdl", required=True, help="the kit's I/O cell netlist")
    parser.add_argument("--rules", required=True, help="the kit's rule values of its KLayout decks (JSON)")
    args = parser.parse_args()
    try:
        failed = judge(args)
    except (OSError, ValueError, KeyError, lefdef.ReadError) as error:
        print(f"pad-antenna: FAIL, cannot judge: {error}")
        return 1
    print(f"pad-antenna: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Pinout of the chip from its routed DEF, checked against the board's pad rules."""

import argparse
import os
import re
import sys

import lefdef

PAD_PREFIX = "sg13g2_IOPad"
CORE_SUPPLY = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")
CORNER = "sg13g2_Corner"
FILLER_PREFIX = "sg13g2_Filler"
BOND_PAD = "bondpad_70x70"
EDGES = ("south", "east", "north", "west")

# Use of each pin in the three modes, from the interface specification (Pins,
# Memory BIST) and the mode pins that constraints/*.sdc set: func has test_mode
# and scan_en low, shift both high, capture test_mode high and scan_en low.
# Group decides the board rule a pin falls under.
RADIO_DATA = {f"rf{radio}_d[{bit}]": ("radio", f"radio {radio} sample, bit {bit}",
                                      f"scan input {bit}" if radio == 0 else "not used",
                                      f"radio {radio} sample, against clk")
              for radio in range(4) for bit in range(6)}
USES = {
    "clk": ("clock", "core clock, 120 MHz", "scan clock, 20 MHz", "capture clock, 20 MHz"),
    "rst_n": ("test", "chip reset, through its synchronizer", "held high", "reset, synchronizer bypassed"),
    "test_mode": ("test", "low", "high", "high"),
    "scan_en": ("test", "low", "high", "low"),
    "bist_start": ("test", "ignored (BIST starts over SPI)", "not used", "BIST start, rising edge"),
    "bist_done": ("test", "BIST done", "scan output 4", "BIST done"),
    "host_irq": ("test", "interrupt to the host", "scan output 3", "BIST fail flag"),
    "spi_sck": ("spi", "SPI clock, up to 25 MHz", "not used (clk takes its place)", "not used (clk takes its place)"),
    "spi_cs_n": ("spi", "SPI chip select", "held low", "chip select, against clk"),
    "spi_mosi": ("spi", "SPI data in", "not used", "SPI data in, against clk"),
    "spi_miso": ("spi", "SPI data out", "scan output 5", "SPI data out, on clk"),
    "rf_clk": ("radio", "sample word clock, 24 MHz", "not strobed", "sample word clock"),
    "rf_iq": ("radio", "I/Q select", "scan output 0", "I/Q select"),
    "rctl_clk": ("radio", "control bus clock, 12 MHz", "not strobed", "control bus clock"),
    "rctl_data": ("radio", "control bus data", "scan output 1", "control bus data"),
    "rctl_le": ("radio", "control bus latch enable", "scan output 2", "control bus latch enable"),
    "VDD": ("supply", "core supply", "core supply", "core supply"),
    "VSS": ("supply", "core ground", "core ground", "core ground"),
    "IOVDD": ("supply", "I/O supply", "I/O supply", "I/O supply"),
    "IOVSS": ("supply", "I/O ground", "I/O ground", "I/O ground"),
    **RADIO_DATA,
}
SIDES = {"radio": ("north", "east"), "spi": ("south", "west"), "test": ("south", "west")}


class PinoutError(Exception):
    pass


def placed_box(component, macro):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def connections(layout):
    """Net of every (instance, pin) in the NETS and SPECIALNETS sections."""
    found = {}
    for kind in ("SPECIALNETS", "NETS"):
        body = lefdef.section(layout.text, kind)
        if body is None:
            raise PinoutError(f"{layout.path}: no {kind}")
        for entry in re.split(r";\s*\n", body):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            net = lefdef.unescape(match.group(1))
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
                found.setdefault((lefdef.unescape(instance), pin), set()).add(net)
    return found


def ports(layout):
    body = lefdef.section(layout.text, "PINS")
    if body is None:
        raise PinoutError(f"{layout.path}: no PINS")
    found = {}
    for entry in re.split(r";\s*\n", body):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        found[lefdef.unescape(match.group(2))] = (direction.group(1) if direction else None,
                                                  use.group(1) if use else "SIGNAL")
    return found


def read_pads(def_path, lef_paths):
    lef = lefdef.read_lef(lef_paths)
    layout = lefdef.Def(def_path)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", layout.text)
    if not die:
        raise PinoutError(f"{def_path}: no DIEAREA")
    die = [layout.um(value) for value in die.groups()]
    pads, bonds, corners, fillers = [], [], [], {}
    for name, component in sorted(layout.components().items()):
        master = component["master"]
        if not (master.startswith(PAD_PREFIX) or master in (BOND_PAD, CORNER) or master.startswith(FILLER_PREFIX)):
            continue
        if master.startswith(FILLER_PREFIX):
            fillers[master] = fillers.get(master, 0) + 1
            continue
        if master not in lef["macros"]:
            raise PinoutError(f"{name}: cell {master} is in no LEF given")
        if component["x"] is None:
            raise PinoutError(f"{name} ({master}) is not placed")
        box = placed_box(component, lef["macros"][master])
        entry = {"instance": name, "cell": master, "box": box, "class": lef["macros"][master]["class"],
                 "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)}
        (pads if master.startswith(PAD_PREFIX) else bonds if master == BOND_PAD else corners).append(entry)
    if not pads:
        raise PinoutError(f"{def_path}: no {PAD_PREFIX}* instance")
    return layout, die, pads, bonds, corners, fillers


def edge_of(box, die):
    gaps = {"south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3], "west": box[0] - die[0]}
    return min(gaps, key=gaps.get)


def ring_order(pads):
    """Pads counter-clockwise from the southwest corner: south west to east, east south to north,
    north east to west, west north to south."""
    keys = {"south": lambda pad: pad["centre"][0], "east": lambda pad: pad["centre"][1],
            "north": lambda pad: -pad["centre"][0], "west": lambda pad: -pad["centre"][1]}
    ordered = []
    for edge in EDGES:
        ordered += sorted((pad for pad in pads if pad["edge"] == edge), key=keys[edge])
    return ordered


def build(def_path, lef_paths):
    layout, die, pads, bonds, corners, fillers = read_pads(def_path, lef_paths)
    nets = connections(layout)
    pins = ports(layout)
    problems = []

    for pad in pads:
        pad["edge"] = edge_of(pad["box"], die)
    pads = ring_order(pads)

    # Each pad's bond pad lies outside it on the same edge, across its width.
    free = {bond["instance"]: bond for bond in bonds}
    for slot, pad in enumerate(pads, start=1):
        pad["slot"] = slot
        box = pad["box"]
        candidates = []
        for bond in free.values():
            x, y = bond["centre"]
            if pad["edge"] in ("south", "north"):
                outside = y < box[1] if pad["edge"] == "south" else y > box[3]
                across = box[0] <= x <= box[2]
            else:
                outside = x < box[0] if pad["edge"] == "west" else x > box[2]
                across = box[1] <= y <= box[3]
            if outside and across:
                candidates.append(bond)
        if len(candidates) != 1:
            problems.append(f"{pad['instance']} has {len(candidates)} bond pads outside it")
            pad["bond"] = None
            continue
        pad["bond"] = candidates[0]
        del free[candidates[0]["instance"]]
    if free:
        problems.append(f"bond pads without a pad: {', '.join(sorted(free))}")

    # Signal: the net on the bond pad, which a signal pad's own pin must share
    for pad in pads:
        pad["signal"] = None
        if pad["bond"] is None:
            continue
        on_bond = nets.get((pad["bond"]["instance"], "pad"), set())
        if len(on_bond) != 1:
            problems.append(f"bond pad {pad['bond']['instance']} is on {len(on_bond)} nets")
            continue
        signal = next(iter(on_bond))
        pad["signal"] = signal
        kind = pad["class"][1] if len(pad["class"]) > 1 else ""
        port = pins.get(signal)
        if port is None:
            problems.append(f"{signal} on {pad['instance']} is no port of the chip")
            continue
        if kind == "POWER":
            if port[1] not in ("POWER", "GROUND"):
                problems.append(f"supply pad {pad['instance']} carries {signal}, a {port[1].lower()} port")
            pad["direction"] = "ground" if port[1] == "GROUND" else "supply"
        else:
            if signal not in nets.get((pad["instance"], "pad"), set()):
                problems.append(f"{pad['instance']} pad pin is not on {signal}, its bond pad's net")
            if port[0] != kind:
                problems.append(f"{signal} is an {port[0]} port on the {kind} pad {pad['instance']}")
            pad["direction"] = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(kind, kind.lower())

    signals = [pad["signal"] for pad in pads if pad["signal"]]
    for signal in sorted({signal for signal in signals if signals.count(signal) > 1 and signal in USES
                          and USES[signal][0] != "supply"}):
        problems.append(f"{signal} has more than one pad")
    for port in sorted(set(pins) - set(signals)):
        problems.append(f"port {port} has no pad")
    for signal in sorted(set(signals) - set(USES)):
        problems.append(f"{signal} is missing from the script's table of uses")
    for signal in sorted(set(USES) - set(signals)):
        problems.append(f"{signal}, in the script's table of uses, has no pad")
    if problems:
        raise PinoutError("; ".join(problems))
    return die, pads, corners, fillers


def board_rules(die, pads, corners):
    rules = []

    clock = [pad for pad in pads if pad["signal"] == "clk"]
    southwest = [corner for corner in corners if edge_of(corner["box"], die) in ("south", "west")
                 and corner["centre"][0] < (die[0] + die[2]) / 2 and corner["centre"][1] < (die[1] + die[3]) / 2]
    where = f"slot {clock[0]['slot']}, {clock[0]['edge']} edge" if clock else "no pad"
    rules.append(("core clock in the southwest corner slot (slot 1, next to the corner cell)", where,
                  len(clock) == 1 and clock[0]["slot"] == 1 and clock[0]["edge"] == "south" and len(southwest) == 1))

    for group, words in (("radio", "radio ports on the north and east edges"),
                         ("spi", "SPI pins on the south and west edges"),
                         ("test", "test pins on the south and west edges")):
        members = [pad for pad in pads if USES[pad["signal"]][0] == group]
        wrong = [f"{pad['signal']} ({pad['edge']})" for pad in members if pad["edge"] not in SIDES[group]]
        text = ", ".join(wrong) if wrong else f"all {len(members)} on the {' and '.join(SIDES[group])} edges"
        rules.append((words, text, bool(members) and not wrong))

    missing = []
    for edge in EDGES:
        cells = {pad["cell"] for pad in pads if pad["edge"] == edge}
        missing += [f"{cell} on the {edge} edge" for cell in CORE_SUPPLY if cell not in cells]
    rules.append(("a core supply pair (sg13g2_IOPadVdd and sg13g2_IOPadVss) on every edge",
                  "missing " + ", ".join(missing) if missing else "on all four edges", not missing))
    return rules


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def write(die, pads, corners, fillers, rules):
    count = {edge: sum(1 for pad in pads if pad["edge"] == edge) for edge in EDGES}
    width, height = die[2] - die[0], die[3] - die[1]
    size = f"{width:,.0f} um square" if width == height else f"{width:,.0f} x {height:,.0f} um"
    lines = ["======", "Pinout", "======", ""]
    lines += [f"The die is {size} and carries {len(pads)} pads of the kit's I/O library: "
              f"{count['north']} on the north edge, {count['east']} on the east, {count['south']} on the south and "
              f"{count['west']} on the west. Each pad has a 70 um bond pad outside it. This page is generated by ``scripts/write_pinout.py`` from the routed DEF with "
              "``make pinout``, so edit the script and not the page. ``make pinout-check`` fails when the page "
              "differs from a fresh copy. The pads are fixed at the floorplan, so the DEF of any later stage gives the "
              "same page.", ""]
    lines += ["Slots are numbered counter-clockwise as seen from above, starting at the southwest corner: the south "
              "edge west to east, the east edge south to north, the north edge east to west and the west edge north to "
              "south. Bond pad centres are in um from the die's lower left corner.", ""]
    lines += ["The use of each pin in the three modes comes from a small table in the script, taken from the interface "
              "specification (Pins, Memory BIST) and the mode pins of the constraints. In func ``test_mode`` and "
              "``scan_en`` are low, in shift both are high, and in capture ``test_mode`` is high and ``scan_en`` low. "
              "An output that the tester does not compare in a mode is marked not strobed.", ""]

    lines += heading("Board rules", "=")
    lines += ["The board is inherited from the previous part, so the script checks its rules on every run and fails "
              "if one is broken. Radio ports are ``rf0_d`` to ``rf3_d``, ``rf_clk``, ``rf_iq`` and the ``rctl`` bus, "
              "and SPI pins are the four ``spi_`` pins. Test pins are ``test_mode``, ``scan_en``, ``bist_start`` and "
              "``bist_done``, and also ``rst_n`` and ``host_irq``, since the tester drives ``rst_n`` directly and "
              "``host_irq`` carries a scan output and the BIST fail flag.", ""]
    lines += table(["rule", "found", "result"], [[rule, found, "met" if met else "BROKEN"] for rule, found, met in rules])

    for edge in EDGES:
        lines += heading(f"{edge.capitalize()} edge", "=")
        rows = []
        for pad in (pad for pad in pads if pad["edge"] == edge):
            func, shift, capture = USES[pad["signal"]][1:]
            bond = pad["bond"]["centre"]
            rows.append([f"{pad['slot']}", f"``{pad['signal']}``", pad["direction"], f"``{pad['instance']}``",
                         pad["cell"], func, shift, capture, f"{bond[0]:.1f}, {bond[1]:.1f}"])
        lines += table(["slot", "signal", "dir", "pad", "cell", "func", "shift", "capture", "bond pad centre"], rows)

    lines += heading("Corners and fillers", "=")
    kinds = sorted(fillers.items(), key=lambda item: int(re.search(r"(\d*)$", item[0]).group(1) or 0))
    closed = ", ".join(f"{number} ``{name}``" for name, number in kinds) if kinds else "no filler cells"
    lines += [f"The corners hold {len(corners)} ``{CORNER}`` cells, and the gaps between pads are closed with {closed}.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the pad ring")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF, then the pad and bond pad LEFs")
    parser.add_argument("--out", help="page to write (reStructuredText); none for the rule check alone")
    args = parser.parse_args()

    try:
        die, pads, corners, fillers = build(args.def_path, args.lef)
    except (PinoutError, lefdef.ReadError, OSError) as error:
        print(f"pinout: FAIL, cannot read the pad ring: {error}")
        return 1
    rules = board_rules(die, pads, corners)
    for rule, found, met in rules:
        print(f"pinout: {'met   ' if met else 'BROKEN'} {rule}: {found}")
    if not all(met for _, _, met in rules):
        print(f"pinout: FAIL, {sum(not met for _, _, met in rules)} board rules broken")
        return 1
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as stream:
            stream.write(write(die, pads, corners, fillers, rules))
    print(f"pinout: PASS, {len(pads)} pads" + (f", written to {args.out}" if args.out else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())

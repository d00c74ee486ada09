#!/usr/bin/env python3
"""Power by unit from one sign-off power run, and what clock gating can save."""

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys


class ReadError(Exception):
    pass


# Sign-off run

def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    wanted = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "pad_power_mw", "leakage_power_mw", "bench_peak_start_ns", "bench_peak_end_ns")
    missing = [key for key in wanted if key not in figures]
    if missing:
        raise ReadError(f"{path}: no figure {', '.join(missing)}")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise ReadError(f"{path}: no power check")
    if power.get("status") != "pass":
        raise ReadError(f"{path}: the power check reads {power.get('status')}, not pass")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if len(total) != 1 or "slow" not in total[0]:
        raise ReadError(f"{path}: the power check has no total at the slow corner")
    return figures


def read_groups(path):
    registers, clock_cells, clocks = set(), set(), {}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[:2] == ["GROUP", "sequential"]:
                registers.add(words[2])
            elif len(words) == 3 and words[:2] == ["GROUP", "clock"]:
                clock_cells.add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                clocks[words[1]] = float(words[2])
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise ReadError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not finished or not registers or not clock_cells or not clocks:
        raise ReadError(f"{path}: the grouping run is incomplete")
    return registers, clock_cells, clocks


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != header:
            raise ReadError(f"{path}: header is not {' '.join(header)}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise ReadError(f"{path}:{number}: {len(row)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed power: {' '.join(row)}")
            parts = abs(internal) + abs(switching) + abs(leakage)
            if abs(internal + switching + leakage - total) > 1e-6 * parts + 1e-15:
                raise ReadError(f"{path}:{number}: the parts do not add up to the total")
            if row[0] in instances:
                raise ReadError(f"{path}:{number}: {row[0]} twice")
            instances[row[0]] = {"cell": row[1], "internal": internal * 1e3, "switching": switching * 1e3,
                                 "leakage": leakage * 1e3, "total": total * 1e3}
    if not instances:
        raise ReadError(f"{path}: no instances")
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate (1/s) and duty of every annotated pin, by name with dots for slashes."""
    activity = {}
    applying = False
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not applying:
                match = ACTIVITY.match(line.rstrip("\n"))
                if match:
                    try:
                        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)),
                                                                              float(match.group(3)))
                    except ValueError:
                        raise ReadError(f"{path}:{number}: unparsed activity: {line.rstrip()}")
                    continue
                if not line.startswith("foreach "):
                    raise ReadError(f"{path}:{number}: unparsed line: {line.rstrip()}")
                applying = True
            depth += line.count("{") - line.count("}")
    # The table must be followed by the code that applies it, complete.
    if not applying or depth != 0 or not activity:
        raise ReadError(f"{path}: no complete activity table")
    return activity


def read_power_script(path):
    with open(path) as handle:
        text = handle.read()
    libraries = re.search(r"^set ::so::libs \[list (.+)\]$", text, re.M)
    annotate = re.search(r'^set ::so::annotate "([^"]+)"$', text, re.M)
    if not libraries or not annotate or not re.findall(r'"([^"]+)"', libraries.group(1)):
        raise ReadError(f"{path}: no libraries or activity file")
    return re.findall(r'"([^"]+)"', libraries.group(1)), annotate.group(1)


def read_directions(paths):
    """Direction of every pin and bus of every cell."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        cell, cell_depth, pins, depth = None, 0, [], 0
        pattern = r"(cell|pin|bus)\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{|direction\s*:\s*\"?(\w+)\"?|\{|\}"
        for token in re.finditer(pattern, text):
            if token.group(1):
                depth += 1
                if token.group(1) == "cell":
                    cell, cell_depth, pins = token.group(2), depth, []
                    cells[cell] = {}
                elif cell is not None:
                    pins.append((token.group(2), depth))
            elif token.group(3):
                if cell is not None and pins:
                    cells[cell][re.sub(r"\[.*", "", pins[-1][0])] = token.group(3)
            elif token.group(0) == "{":
                depth += 1
            else:
                while pins and pins[-1][1] == depth:
                    pins.pop()
                if cell is not None and depth == cell_depth:
                    cell = None
                depth -= 1
        if depth != 0:
            raise ReadError(f"{path}: braces do not balance")
    return cells


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"^\.(\w+)\s*\((.*)\)$", re.S)
NET = re.compile(rf"^({NAME})\s*(\[\d+\])?$")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$")


def net_names(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        return [name for part in split_top(expression[1:-1]) for name in net_names(part)]
    if CONSTANT.match(expression):
        return [None]
    match = NET.match(expression)
    if not match:
        raise ReadError(f"unparsed net {expression}")
    return [match.group(1).lstrip("\\") + (match.group(2) or "")]


def read_netlist(path):
    """Cell and pin-to-nets map of every instance of a flat netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        raise ReadError(f"{path}: not one flat module")
    body = text[text.index(";", text.index("module")) + 1:]
    end = body.rfind("endmodule")
    if end < 0:
        raise ReadError(f"{path}: no endmodule")
    instances = {}
    # An escaped name ends at white space and may hold a semicolon.
    for statement in re.findall(r"(?:\\\S+\s|[^;\\])+;?", body[:end]):
        statement = statement.strip().rstrip(";").strip()
        if not statement or re.match(r"^(input|output|inout|wire|supply0|supply1)\b", statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ReadError(f"{path}: unparsed statement: {statement[:200]}")
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins = {}
        for connection in split_top(match.group(3)):
            pin = CONNECTION.match(connection)
            if not pin:
                raise ReadError(f"{path}: {name}: unparsed connection {connection[:100]}")
            try:
                pins[pin.group(1)] = net_names(pin.group(2))
            except ReadError as error:
                raise ReadError(f"{path}: {name}: {error}")
        if name in instances:
            raise ReadError(f"{path}: instance {name} twice")
        instances[name] = (cell, pins)
    if not instances:
        raise ReadError(f"{path}: no instances")
    return instances


# Units

LANE_PARTS = {
    "sample": "sample pipeline",
    "decide": "decisions and loops",
    "history": "access correlator history",
    "correlator": "access correlator rest",
    "bit": "bit unit",
    "fec": "FEC decoder",
    "control": "lane control, event queue and counters",
}
SHARED_UNITS = [
    ("u_slot_scheduler", "slot scheduler"),
    ("u_channel_quality", "channel quality"),
    ("u_context_manager", "context manager"),
    ("u_host_regs", "host registers"),
    ("u_spi_target", "SPI target"),
    ("u_radio_ctrl", "radio control"),
    ("u_clock_reset", "clock and reset"),
    ("u_mbist", "BIST controller and collars"),
]
UNITS = ([f"lane {lane} {label}" for lane in range(4) for label in LANE_PARTS.values()]
         + [label for _, label in SHARED_UNITS]
         + ["SRAM wrapper output registers", "scan tail", "pads", "SRAM macros"])
CLOCKS = ["free clk", "lane gate", "history gate", "unit gates", "spi_sck", ""]

# Gate groups of the plan: label, whether the enable follows the sample frame, and the gate a register goes behind
PLAN_GROUPS = [
    ("lane sample pipeline", True, lambda unit, name: unit.endswith("sample pipeline") and unit[:6]),
    ("lane decisions and loops", True, lambda unit, name: unit.endswith("decisions and loops") and unit[:6]),
    ("access correlator outside the history", True,
     lambda unit, name: unit.endswith("correlator rest") and unit[:6]),
    ("bit unit and FEC decoder", False, lambda unit, name: unit.endswith(("bit unit", "FEC decoder")) and unit[:6]),
    ("lane control, event queue and counters", False, lambda unit, name: unit.endswith("counters") and unit[:6]),
    ("slot scheduler, channel quality, context manager", False,
     lambda unit, name: unit in ("slot scheduler", "channel quality", "context manager") and unit),
    ("host registers", False, lambda unit, name: unit == "host registers" and unit),
    ("BIST controller and collars", False,
     lambda unit, name: unit == "BIST controller and collars" and (name.split("/u_collar/")[0]
                                                                  if "/u_collar/" in name else "controller")),
]


def unit_of_name(name, behind_history=False):
    """Unit of a register, macro, pad, gate or hierarchical net name, or None."""
    lane = re.match(r"^u_core/u_lane(\d)/(.*)$", name)
    if lane:
        rest = lane.group(2)
        if re.match(r"^u_lane_demod/u_(rx_capture|nco_derotator|phase_extract)/", rest):
            part = "sample"
        elif re.match(r"^u_lane_demod/u_(symbol_decide|timing_loop|freq_loop)/", rest):
            part = "decide"
        elif rest.startswith("u_lane_demod/u_access_correlator/"):
            part = "history" if behind_history else "correlator"
        elif rest.startswith("u_bit_unit/u_fec_decoder/"):
            part = "fec"
        elif rest.startswith("u_bit_unit/"):
            part = "bit"
        else:
            part = "control"
        return f"lane {lane.group(1)} {LANE_PARTS[part]}"
    if re.match(r"^u_core/u_(pbuf\d|stats|hopmap|context)/u_macro$", name):
        return "SRAM macros"
    if re.match(r"^u_core/u_(pbuf\d|stats|hopmap|context)/u_collar/", name):
        return "BIST controller and collars"
    if re.match(r"^u_core/u_(pbuf\d|stats|hopmap|context)/", name):
        return "SRAM wrapper output registers"
    for module, label in SHARED_UNITS:
        if name.startswith(f"u_core/{module}/"):
            return label
    if name.startswith("scan_lockup_"):
        return "scan tail"
    if name.startswith(("u_pad_", "IO_BOND_u_pad_")):
        return "pads"
    return None


def stem(name):
    """RTL register name without bit index and cell suffix."""
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


# Analysis

def analyse(args):
    run = args.run
    figures = read_report(os.path.join(run, "report.json"))
    with open(os.path.join(run, "power", "power.log")) as handle:
        power_log = handle.read()
    annotated = re.search(r"^PINS (\d+)$", power_log, re.M)
    if "SCRIPT FINISHED" not in power_log or not annotated:
        raise ReadError("power/power.log: the power run did not finish")
    with open(os.path.join(run, "power", "unannotated.txt")) as handle:
        unannotated = sum(1 for line in handle if line.strip())
    libraries, annotate = read_power_script(os.path.join(run, "power", "power.tcl"))
    if os.path.realpath(annotate) != os.path.realpath(os.path.join(run, "activity", "activity.tcl")):
        raise ReadError(f"the power run annotated {annotate}, not this run's activity")
    registers, clock_cells, clocks = read_groups(os.path.join(run, "power", "clocks.log"))
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(annotate)
    directions = read_directions(libraries)
    netlist = read_netlist(args.netlist or os.path.join(run, "layout", "final.v"))

    # Sign-off's own groups, which must give report.json's figures
    def group_of(name, cell):
        if cell.startswith("RM_"):
            return "macro"
        if cell.startswith("sg13g2_") and cell[7:8].isupper():
            return "pad"
        if name in registers:
            return "sequential"
        if name in clock_cells:
            return "clock"
        return "combinational"

    group = {name: group_of(name, entry["cell"]) for name, entry in instances.items()}
    group_sum = collections.Counter()
    for name, entry in instances.items():
        group_sum[group[name]] += entry["total"]
    signoff_groups = {"sequential": "sequential_power_mw", "clock": "clock_power_mw",
                      "combinational": "combinational_power_mw", "macro": "macro_power_mw", "pad": "pad_power_mw"}
    for key, figure in signoff_groups.items():
        if abs(group_sum[key] - figures[figure]) > 1e-6:
            raise ReadError(f"the instances give {group_sum[key]:.6f} mW of {key}, the report {figures[figure]:.6f} mW")

    # Supply pads have no signal pin, and fill has no power, so the netlist leaves both out.
    for name, entry in instances.items():
        if name not in netlist and entry["total"] != 0 and group[name] != "pad":
            raise ReadError(f"{name} draws power and is not in the netlist")
        if name in netlist and entry["cell"] not in directions and entry["total"] != 0:
            raise ReadError(f"cell {entry['cell']} of {name} is in no Liberty file of the power run")

    def pin_activity(instance, pin):
        key = f"{instance.replace('/', '.')}.{pin}"
        if key not in activity:
            raise ReadError(f"no activity on {instance}/{pin}")
        return activity[key]

    if "clk" not in activity or activity["clk"][0] <= 0:
        raise ReadError("no activity on the clk port")
    cycles_per_second = activity["clk"][0] / 2

    # Connectivity
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (cell, pins) in netlist.items():
        if cell not in directions:
            continue
        outputs[name] = []
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise ReadError(f"{name}: pin {pin} of {cell} has no direction")
            for net in nets:
                if net is not None:
                    (loads[net].append((name, pin)) if direction == "input" else outputs[name].append(net))

    # Clock network from the pads, through the test clock mux's functional input only
    mux_input = {}
    for name in clock_cells:
        if group[name] == "clock" and "mux2" in netlist[name][0]:
            rate, duty = pin_activity(name, "S")
            if rate != 0 or duty not in (0.0, 1.0):
                raise ReadError(f"clock mux {name} switches in the window")
            mux_input[name] = "A1" if duty == 1.0 else "A0"
    register_clock = {}
    reached = set()
    stack = []
    for clock in clocks:
        pad = f"u_pad_{clock}"
        if pad not in netlist or not netlist[pad][1].get("p2c"):
            raise ReadError(f"no input pad {pad} for clock {clock}")
        stack.append((netlist[pad][1]["p2c"][0], clock, None))
    while stack:
        net, clock, gate = stack.pop()
        for name, pin in loads[net]:
            cell = netlist[name][0]
            if group.get(name) == "sequential" and pin in ("CLK", "GATE", "GATE_N"):
                register_clock[name] = (clock, gate, pin)
            elif group.get(name) != "clock" or name in reached:
                continue
            elif "slgcp" in cell and pin == "CLK":
                reached.add(name)
                stack.extend((out, clock, name) for out in outputs[name])
            elif "mux2" in cell and pin != mux_input.get(name):
                continue
            elif "slgcp" not in cell:
                reached.add(name)
                stack.extend((out, clock, gate) for out in outputs[name])
    unreached = sorted(name for name in clock_cells if group[name] == "clock" and name not in reached)
    if unreached:
        raise ReadError(f"{len(unreached)} clock cells are not reached from the clock pads, first {unreached[0]}")
    regs = sorted(name for name in instances if group[name] == "sequential")
    unclocked = [name for name in regs if name not in register_clock]
    if unclocked:
        raise ReadError(f"{len(unclocked)} registers get no clock from the pads, first {unclocked[0]}")

    def clock_label(name):
        clock, gate, _ = register_clock[name]
        if clock != "clk":
            return clock
        if gate is None:
            return "free clk"
        if "/u_history_gate/" in gate:
            return "history gate"
        if re.search(r"u_lane\d/u_clock_gate/", gate):
            return "lane gate"
        if args.after:
            return "unit gates"
        raise ReadError(f"clock gate {gate} is neither a lane gate nor a history gate")

    unit = {}
    for name in regs:
        unit[name] = unit_of_name(name, clock_label(name) == "history gate")
        if unit[name] is None:
            raise ReadError(f"register {name} belongs to no unit")
    for name in instances:
        if group[name] == "pad":
            unit[name] = "pads"
        elif group[name] == "macro":
            if unit_of_name(name) != "SRAM macros":
                raise ReadError(f"macro {name} is in no SRAM wrapper")
            unit[name] = "SRAM macros"

    # Clock pin energy per cycle, from the registers whose other pins never move
    quiet = collections.defaultdict(list)
    for name in regs:
        clock_pin = register_clock[name][2]
        clock_toggles = pin_activity(name, clock_pin)[0]
        others = [pin for pin in netlist[name][1] if pin != clock_pin]
        if clock_toggles > 0 and all(pin_activity(name, pin)[0] == 0 for pin in others):
            quiet[instances[name]["cell"]].append(instances[name]["internal"] * 1e-3 / (clock_toggles / 2))
    energy = {}
    for cell, values in quiet.items():
        if len(values) >= 20:
            values.sort()
            energy[cell] = {"median": statistics.median(values), "low": values[len(values) // 20],
                            "high": values[-1 - len(values) // 20], "count": len(values)}

    records = []
    for name in regs:
        entry = instances[name]
        clock_pin = register_clock[name][2]
        outputs_used = [pin for pin in netlist[name][1] if directions[entry["cell"]].get(pin) == "output"]
        if len(outputs_used) != 1:
            raise ReadError(f"register {name} has {len(outputs_used)} outputs connected")
        clock_toggles = pin_activity(name, clock_pin)[0]
        # A cell too rare to calibrate counts its whole internal power at the clock pin.
        pin_power = energy[entry["cell"]]["median"] * 1e3 * clock_toggles / 2 if entry["cell"] in energy \
            else entry["internal"]
        records.append({
            "name": name, "unit": unit[name], "clock": clock_label(name),
            "clock_share": clock_toggles / 2 / cycles_per_second,
            "data_share": pin_activity(name, outputs_used[0])[0] / cycles_per_second,
            "power": entry["total"], "pin": min(pin_power, entry["internal"]), "leaf": 0.0,
        })

    # Clock tree by the registers and macros it feeds, split by sink count
    sink_cache = {}

    def sinks_of(name):
        if name not in sink_cache:
            counts = collections.Counter()
            for net in outputs[name]:
                for load, pin in loads[net]:
                    if group.get(load) == "clock" and load in reached:
                        if load in mux_input and pin != mux_input[load]:
                            counts[("SPI target", "spi_sck")] += 1
                        else:
                            counts.update(sinks_of(load))
                    elif group.get(load) == "sequential":
                        counts[(unit[load], clock_label(load))] += 1
                    elif group.get(load) == "macro":
                        counts[("SRAM macros", "free clk")] += 1
                    elif group.get(load) in ("combinational", "pad"):
                        counts[("clock and reset", "free clk")] += 1
            sink_cache[name] = counts
        return sink_cache[name]

    rows = collections.defaultdict(lambda: collections.Counter())
    clock_kinds = collections.defaultdict(lambda: collections.Counter())
    for name in instances:
        if group[name] != "clock":
            continue
        counts = sinks_of(name)
        total = sum(counts.values())
        if total == 0:
            raise ReadError(f"clock cell {name} feeds no register or macro")
        direct = any(group.get(load) in ("sequential", "macro") for net in outputs[name] for load, _ in loads[net])
        leaf = direct or len(counts) == 1
        cell = instances[name]["cell"]
        kind = "clock gates" if "slgcp" in cell else "test clock mux" if "mux2" in cell else \
            "inverters" if "_inv_" in cell else "buffers"
        clock_kinds[kind]["cells"] += 1
        clock_kinds[kind]["leaf" if leaf else "upper"] += instances[name]["total"]
        for key, count in counts.items():
            part = count / total
            rows[key]["tree"] += instances[name]["total"] * part
            if leaf:
                rows[key]["leaf"] += (instances[name]["total"] - instances[name]["leakage"]) * part

    # Logic by the unit whose registers it feeds, voted load by load from the far end back
    logic_unit = {}

    def logic_loads(name):
        return [load for net in outputs.get(name, []) for load, _ in loads[net] if group.get(load) == "combinational"]

    def vote(name):
        votes = collections.Counter()
        for net in outputs.get(name, []):
            for load, _ in loads[net]:
                kind = group.get(load)
                owner = unit.get(load) if kind in ("sequential", "macro", "pad") else \
                    unit_of_name(load) if kind == "clock" else logic_unit.get(load)
                if owner:
                    votes[owner] += 1
        return votes.most_common(1)[0][0] if votes else None

    for start in instances:
        if group[start] != "combinational" or start in logic_unit:
            continue
        stack = [(start, iter(logic_loads(start)))]
        open_cells = {start}
        while stack:
            name, pending = stack[-1]
            for load in pending:
                if load not in logic_unit and load not in open_cells:
                    open_cells.add(load)
                    stack.append((load, iter(logic_loads(load))))
                    break
            else:
                stack.pop()
                open_cells.discard(name)
                logic_unit[name] = vote(name)

    # Antenna diodes, and cells whose output drives nothing, go with the unit that drives their input.
    driver = {net: name for name, nets in outputs.items() for net in nets}

    def owner_of(name):
        if name in unit:
            return unit[name]
        return logic_unit.get(name) or unit_of_name(name)

    dangling = 0
    for name, (cell, pins) in netlist.items():
        if group.get(name) == "combinational" and name in outputs and logic_unit.get(name) is None:
            dangling += bool(outputs[name]) and not any(loads[net] for net in outputs[name])
            trail = {name}
            inputs = [net for pin, nets in pins.items() for net in nets
                      if net in driver and directions[cell].get(pin) == "input"]
            while inputs and logic_unit.get(name) is None:
                source = driver[inputs.pop()]
                if owner_of(source):
                    logic_unit[name] = owner_of(source)
                elif source not in trail and source in netlist:
                    trail.add(source)
                    source_cell, source_pins = netlist[source]
                    inputs.extend(net for pin, nets in source_pins.items() for net in nets
                                  if net in driver and directions[source_cell].get(pin) == "input")

    by_unit_clock = collections.defaultdict(collections.Counter)
    for record in records:
        by_unit_clock[record["unit"]][record["clock"]] += 1
    untraced = collections.Counter()
    untraced_names = []
    for name, entry in instances.items():
        if group[name] == "combinational":
            owner = logic_unit.get(name) or unit_of_name(name)
            if owner is None:
                untraced["cells"] += 1
                if entry["total"]:
                    untraced_names.append(name)
                untraced["power"] += entry["total"]
                continue
            main_clock = by_unit_clock[owner].most_common(1)[0][0] if by_unit_clock[owner] else \
                "free clk" if owner == "SRAM macros" else ""
            rows[(owner, main_clock)]["logic"] += entry["total"]
        elif group[name] in ("macro", "pad"):
            rows[(unit[name], "free clk" if group[name] == "macro" else "")]["other"] += entry["total"]
    if untraced["power"] > 0:
        raise ReadError(f"{untraced['cells']} logic cells with {untraced['power']:.6f} mW feed no unit, "
                        f"{', '.join(untraced_names[:5])}")

    for record in records:
        key = (record["unit"], record["clock"])
        entry = rows[key]
        entry["registers"] += 1
        entry["sequential"] += record["power"]
        entry["pin"] += record["pin"]
        entry["clock_share"] += record["clock_share"]
        entry["data_share"] += record["data_share"]
        entry["data_max"] = max(entry["data_max"], record["data_share"])
    for record in records:
        entry = rows[(record["unit"], record["clock"])]
        record["leaf"] = entry["leaf"] / entry["registers"]

    # Rest of sign-off's total: logic and SRAM macros
    rest = collections.defaultdict(collections.Counter)
    for name, entry in instances.items():
        if group[name] not in ("combinational", "macro"):
            continue
        cell = entry["cell"]
        kind = "SRAM macros" if group[name] == "macro" else \
            "hold delay cells" if "dlygate" in cell else \
            "buffers and inverters" if re.match(r"sg13g2_(buf|inv)_", cell) else \
            "tie cells, antenna diodes, fill and bond pads" if re.match(r"sg13g2_(tie|antenna|fill)|bondpad", cell) \
            else "logic gates"
        rest[kind]["cells"] += 1
        for part in ("internal", "switching", "leakage", "total"):
            rest[kind][part] += entry[part]

    return {
        "figures": figures, "annotated": int(annotated.group(1)),
        "unannotated": unannotated, "cycles_per_second": cycles_per_second, "energy": energy,
        "records": records, "rows": rows, "rest": rest, "clock_kinds": clock_kinds,
        "gates_now": [(name, instances[name]["total"]) for name in instances
                      if group[name] == "clock" and "slgcp" in instances[name]["cell"]],
        "leakage": sum(entry["leakage"] for entry in instances.values()), "dangling": dangling,
        "window_ns": figures["bench_peak_end_ns"] - figures["bench_peak_start_ns"],
    }


def gate_saving(members):
    """Best single gate over a register set, leaving its busiest registers on the free clock.

    The gate must be open in every cycle in which a gated register's data changes, so the
    highest data-change share among the gated registers bounds its open share from below.
    """
    members = sorted(members, key=lambda record: -record["data_share"])
    best = (0.0, len(members), 1.0)
    for left, first in enumerate(members):
        open_share = first["data_share"]
        if left and open_share == members[left - 1]["data_share"]:
            continue
        saving = sum((record["pin"] + record["leaf"]) * max(0.0, 1 - open_share / record["clock_share"])
                     for record in members[left:] if record["clock_share"] > 0)
        if saving > best[0]:
            best = (saving, left, open_share)
    saving, left, open_share = best
    return {"saving": saving, "left": members[:left], "open_share": open_share, "registers": len(members),
            "pin": sum(record["pin"] for record in members), "leaf": sum(record["leaf"] for record in members),
            "kept": sum(record["pin"] + record["leaf"] for record in members[:left]),
            "clock_share": sum(record["clock_share"] for record in members) / len(members)}


# Report

def table(out, header, body):
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for line in [header] + body:
        out.write(f"   * - {line[0]}\n")
        for cell in line[1:]:
            out.write(f"     - {cell}\n")
    out.write("\n")


def write(args, result):
    figures = result["figures"]
    rows = result["rows"]
    records = result["records"]
    target_cut = figures["power_mw"] - args.target_mw

    unknown = [key for key in rows if key[0] not in UNITS or key[1] not in CLOCKS]
    if unknown:
        raise ReadError(f"rows outside the table: {unknown}")

    # Gates of the plan, for a layout without them
    groups = []
    for label, framed, select in ([] if args.after else PLAN_GROUPS):
        sets = collections.defaultdict(list)
        for record in records:
            key = select(record["unit"], record["name"])
            if key:
                sets[key].append(record)
        if not sets:
            raise ReadError(f"no registers for the gate group {label}")
        groups.append((label, framed, [gate_saving(members) for _, members in sorted(sets.items())]))
    gates = [gate for _, _, group_gates in groups for gate in group_gates]
    if args.after:
        write_tables(args, result, rows, figures, target_cut, None)
        return
    if not result["gates_now"]:
        raise ReadError("the layout has no clock gate to take a gate's own power from")
    gate_cost = max(power for _, power in result["gates_now"])
    saving = sum(gate["saving"] for gate in gates)
    gated = sum(gate["pin"] + gate["leaf"] - gate["kept"] for gate in gates)
    break_even = 1 - (target_cut + len(gates) * gate_cost) / gated
    event_gates = [gate for _, framed, group_gates in groups if not framed for gate in group_gates]
    event_gated = sum(gate["pin"] + gate["leaf"] - gate["kept"] for gate in event_gates)
    event_break_even = 1 - (target_cut + len(event_gates) * gate_cost) / event_gated

    plan = (groups, gates, gate_cost, saving, gated, break_even, event_gates, event_gated, event_break_even)
    write_tables(args, result, rows, figures, target_cut, plan)


def write_tables(args, result, rows, figures, target_cut, plan):
    # Rows by unit
    body = []
    totals = collections.Counter()
    for key in sorted(rows, key=lambda key: (UNITS.index(key[0]), CLOCKS.index(key[1]))):
        entry = rows[key]
        count = entry["registers"]
        power = entry["sequential"] + entry["tree"] + entry["logic"] + entry["other"]
        body.append([key[0], key[1], f"{count:,}" if count else "",
                     f"{100 * entry['clock_share'] / count:.1f}" if count else "",
                     f"{100 * entry['data_share'] / count:.1f} / {100 * entry['data_max']:.1f}" if count else "",
                     f"{entry['sequential']:.3f}", f"{entry['pin']:.3f}", f"{entry['tree']:.3f}",
                     f"{entry['logic']:.3f}", f"{entry['other']:.3f}", f"{power:.3f}"])
        for part in ("registers", "sequential", "pin", "tree", "logic", "other"):
            totals[part] += entry[part]
    grand = totals["sequential"] + totals["tree"] + totals["logic"] + totals["other"]
    body.append(["all units", "", f"{totals['registers']:,}", "", "", f"{totals['sequential']:.3f}",
                 f"{totals['pin']:.3f}", f"{totals['tree']:.3f}", f"{totals['logic']:.3f}",
                 f"{totals['other']:.3f}", f"{grand:.3f}"])
    compare = [
        ("registers", totals["sequential"], figures["sequential_power_mw"]),
        ("clock tree", totals["tree"], figures["clock_power_mw"]),
        ("logic", totals["logic"], figures["combinational_power_mw"]),
        ("pads and SRAM macros", totals["other"], figures["pad_power_mw"] + figures["macro_power_mw"]),
        ("total", grand, figures["power_mw"]),
    ]
    worst = max(abs(ours - theirs) for _, ours, theirs in compare)
    if worst > 1e-6:
        raise ReadError(f"the table misses sign-off's figures by {worst:.6f} mW")

    with open(args.out, "w") as out:
        out.write(f".. Generated by scripts/power_by_unit.py from the sign-off power run of {args.label}\n"
                  f".. (--target-mw {args.target_mw}); do not edit.\n\n")
        energy = result["energy"]
        calibration = ", ".join(f"{1e15 * value['median']:.1f} fJ for {cell} ({value['count']:,} registers, "
                                f"{1e15 * value['low']:.1f} to {1e15 * value['high']:.1f} fJ from the 5th to the "
                                f"95th percentile)" for cell, value in sorted(energy.items()))
        out.write(f"The run annotated {result['annotated']:,} pins, {result['unannotated']} of them without "
                  f"activity, over {result['window_ns'] / 1000:.1f} us of the workload's peak window at "
                  f"{result['cycles_per_second'] / 1e6:.2f} MHz. Shares of cycles are taken against the "
                  f"``clk`` cycles of that window. The power at a register's clock pin is its energy per "
                  f"clock cycle times its clock rate, with the energy taken from the registers whose other "
                  f"pins never change in the window: {calibration}.\n\n")
        table(out, ["unit", "clock", "registers", "clock runs (% of cycles)", "data changes, mean / highest (%)",
                    "registers (mW)", "of it at clock pins (mW)", "clock tree (mW)", "logic (mW)",
                    "pads and SRAMs (mW)", "total (mW)"], body)

        out.write(f"Every column adds up to sign-off's figure to within {max(worst, 1e-4):.4f} mW, because the "
                  f"rows share out sign-off's own groups of instances:\n\n")
        table(out, ["column", "this table (mW)", "sign-off (mW)"],
              [[name, f"{ours:.4f}", f"{theirs:.4f}"] for name, ours, theirs in compare])

        rest = result["rest"]
        kinds = ("logic gates", "buffers and inverters", "hold delay cells",
                 "tie cells, antenna diodes, fill and bond pads", "SRAM macros")
        body = [[kind, f"{int(rest[kind]['cells']):,}",
                 *(f"{rest[kind][part]:.4f}" for part in ("internal", "switching", "leakage", "total"))]
                for kind in kinds]
        body.append(["rest in all", f"{int(sum(rest[kind]['cells'] for kind in kinds)):,}",
                     *(f"{sum(rest[kind][part] for kind in kinds):.4f}"
                       for part in ("internal", "switching", "leakage", "total"))])
        out.write(f"The rest of sign-off's total, besides the clock tree, registers and pads, is the logic "
                  f"and the SRAM macros. Leakage of the whole chip is {result['leakage']:.3f} mW.\n\n")
        table(out, ["rest", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"], body)

        clock_kinds = result["clock_kinds"]
        names = [kind for kind in ("buffers", "inverters", "clock gates", "test clock mux") if kind in clock_kinds]
        body = [[kind, f"{int(clock_kinds[kind]['cells']):,}", f"{clock_kinds[kind]['leaf']:.3f}",
                 f"{clock_kinds[kind]['upper']:.3f}"] for kind in names]
        body.append(["clock tree in all", f"{int(sum(clock_kinds[kind]['cells'] for kind in names)):,}",
                     f"{sum(clock_kinds[kind]['leaf'] for kind in names):.3f}",
                     f"{sum(clock_kinds[kind]['upper'] for kind in names):.3f}"])
        out.write("A clock-tree cell is a leaf when it drives a register or macro clock pin, or when every "
                  "sink behind it is in one row of the table above. Its power is shared out by sink count.\n\n")
        table(out, ["clock tree cells", "cells", "leaves (mW)", "trunk and branches (mW)"], body)

        if plan is None:
            print(f"power_by_unit: {sum(entry['registers'] for entry in rows.values()):,} registers, "
                  f"{figures['power_mw']:.2f} mW against the target of {args.target_mw:.1f} mW; "
                  f"written to {args.out}")
            return
        groups, gates, gate_cost, saving, gated, break_even, event_gates, event_gated, event_break_even = plan
        records = result["records"]
        body = []
        for label, _, group_gates in groups:
            registers = sum(gate["registers"] for gate in group_gates)
            clock_share = sum(gate["clock_share"] * gate["registers"] for gate in group_gates) / registers
            opens = sorted(f"{100 * gate['open_share']:.1f}" for gate in group_gates)
            body.append([label, str(len(group_gates)), f"{registers:,}",
                         f"{100 * clock_share:.1f}",
                         opens[0] if opens[0] == opens[-1] else f"{opens[0]} to {opens[-1]}",
                         f"{sum(len(gate['left']) for gate in group_gates):,}",
                         f"{sum(gate['pin'] + gate['leaf'] - gate['kept'] for gate in group_gates):.3f}",
                         f"{sum(gate['saving'] for gate in group_gates):.3f}"])
        body.append(["all groups", str(len(gates)), f"{sum(gate['registers'] for gate in gates):,}", "", "",
                     f"{sum(len(gate['left']) for gate in gates):,}", f"{gated:.3f}", f"{saving:.3f}"])
        out.write("For each gate the registers are sorted by data-change share, and the busiest are left on "
                  "the free clock where that gives the larger saving. The gate is then open at least in the "
                  "share of cycles of the busiest register behind it, and the saving is the clock pin and leaf "
                  "power behind it times the share of cycles it would be closed.\n\n")
        table(out, ["gate group", "gates", "registers", "clock runs now (%)", "gate open, at least (%)",
                    "registers left on the free clock", "clock power behind the gates now (mW)",
                    "saving, at most (mW)"], body)

        out.write(f"To reach {args.target_mw:.1f} mW the gates must save {target_cut:.2f} mW, and each new "
                  f"gate adds up to {1000 * gate_cost:.1f} uW, the most that one of today's gates draws. "
                  f"With every gate open in the same share of cycles, the target is met while that share is "
                  f"at most {100 * break_even:.0f}%. If the {len(gates) - len(event_gates)} gates of the lane's "
                  f"sample pipeline, decisions and correlator save nothing, the other {len(event_gates)} "
                  f"({event_gated:.2f} mW behind them) must be open in at most {100 * event_break_even:.0f}% "
                  f"of cycles.\n")

    summary = {
        "power_mw": figures["power_mw"], "cut_needed_mw": target_cut, "saving_at_most_mw": saving,
        "after_at_most_mw": figures["power_mw"] - saving, "gates": len(gates), "gate_cost_mw": gate_cost,
        "gated_mw": gated, "break_even_open": break_even, "event_gated_mw": event_gated,
        "event_break_even_open": event_break_even,
        "every_cycle_registers": sum(1 for record in records if record["clock_share"] > 0.999),
        "dangling_cells": result["dangling"],
        "left_on_free_clock": dict(collections.Counter(
            f"{label}: {stem(record['name'])}" for label, _, group_gates in groups
            for gate in group_gates for record in gate["left"])),
    }
    if args.figures:
        with open(args.figures, "w") as handle:
            json.dump(summary, handle, indent=1)
    print(f"power_by_unit: {len(records):,} registers, {figures['power_mw']:.2f} mW; gating saves at most "
          f"{saving:.2f} mW of the {target_cut:.2f} mW needed; the target holds while the gates are open in at "
          f"most {100 * break_even:.0f}% of cycles; written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the level's sign-off folder (report.json, power/, activity/)")
    parser.add_argument("--netlist", help="flat netlist of the layout; default RUN/layout/final.v")
    parser.add_argument("--label", required=True, help="the run as the documents name it")
    parser.add_argument("--target-mw", type=float, required=True)
    parser.add_argument("--out", required=True, help="tables to include in the plan (.rst)")
    parser.add_argument("--figures", help="figures for the text around the tables (.json)")
    parser.add_argument("--after", action="store_true",
                        help="a layout with the unit gates: the tables by unit only, without the plan's savings")
    args = parser.parse_args()
    write(args, analyse(args))


if __name__ == "__main__":
    try:
        main()
    except (ReadError, OSError, ValueError) as error:
        sys.exit(f"power_by_unit: {error}")

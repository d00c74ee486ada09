#!/usr/bin/env python3
"""Edit list of the functional ECO: the fan-in cones of the changed endpoints,
copied from the new synthesized netlist into the routed database.

Reads the new netlist, the Liberty files that describe its cells, and the
endpoint list of tools/eco_endpoints.sh. Every point that the checker names
as failing, and every point whose logic rests on one of the new registers
(the checker counts these; their count here must equal its count), gets the
combinational fan-in cone of its pin in the new netlist. A cone ends at a
register, clock gate, pad or macro pin: those are the boundary, met by
instance and pin name in the database. Tie cells are copied. Every copied
cell and net takes the prefix; the new registers keep their synthesized names
and become the scan twins of their masters.

The edit list (TSV) has one edit a line:
  flop NAME MASTER               a new register, as its scan twin
  clock NAME GATE PIN            its CLK goes below that clock gate's output
  reset NAME REFERENCE           its RESET_B goes on the reset tree of that register
  cell NAME MASTER               a copied cone cell
  conn INST PIN new NET          pin of a new cell on a new net
  conn INST PIN db DBINST DBPIN  pin of a new cell on the net of a database pin
  move INST PIN new NET          an endpoint's pin moved onto a copied cone
  move INST PIN db DBINST DBPIN  an endpoint's pin moved onto a boundary net
  tail CHAIN INST PIN            a scan-out reader of a chain's tail (released names)
"""

import argparse
import collections
import re
import sys

PREFIX_DEFAULT = "eco14_"


def die(message):
    sys.exit("cones: " + message)


# Liberty: direction of each pin and bus, and the kind of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        groups = []  # (kind, name, depth at which the group opened)
        depth = 0
        with open(path) as stream:
            for line in stream:
                text = line.split("//")[0]
                match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', text)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name.strip(), {"pins": {}, "kind": "comb", "file": path})
                    groups.append((kind, name.strip(), depth))
                    if cell is not None and kind in ("ff", "latch", "statetable"):
                        cell["kind"] = "seq"
                elif cell is not None:
                    if "clock_gating_integrated_cell" in text:
                        cell["kind"] = "gate"
                    found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', text)
                    if found:
                        owners = [group for group in groups if group[0] in ("pin", "bus", "bundle")]
                        if owners:
                            pin = owners[0][1]
                            cell["pins"].setdefault(pin, found.group(1))
                depth += text.count("{") - text.count("}")
                while groups and depth <= groups[-1][2]:
                    if groups[-1][0] == "cell":
                        cell = None
                    groups.pop()
    return cells


# Netlist: instances with their pin connections, per bit
NET = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def split_nets(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        inner = expr[1:expr.rindex("}")]
        return [token.lstrip("\\") for token in re.findall(NET, inner)]
    if not expr:
        return []
    tokens = re.findall(NET, expr)
    if len(tokens) != 1:
        die("cannot read the connection %r" % expr)
    return [tokens[0].lstrip("\\")]


def read_netlist(path, library):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = collections.OrderedDict()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            nets = split_nets(expr)
            if len(nets) == 1 and not expr.strip().startswith("{"):
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    connections["%s[%d]" % (pin, index)] = net
        instances[name] = (master, connections)
    if re.search(r"^\s*assign\b", body, re.M):
        die("%s holds assign statements, which this reader does not follow" % path)
    return instances


def direction(library, master, pin):
    cell = library.get(master)
    if cell is None:
        die("no Liberty cell %s" % master)
    base = pin.split("[")[0]
    if base not in cell["pins"]:
        die("no pin %s on %s" % (pin, master))
    return cell["pins"][base]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--old-netlist", required=True, help="the released synthesized netlist, for the scan-out readers")
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-masters", required=True, help="plain and scan master pairs, as flow/config.tcl lists them")
    parser.add_argument("--prefix", default=PREFIX_DEFAULT)
    parser.add_argument("--out", required=True)
    parser.add_argument("--points", help="where to write every endpoint, one a line")
    args = parser.parse_args()

    twins = dict(zip(*[iter(args.scan_masters.split())] * 2))
    library = read_liberty(args.lib)
    design = read_netlist(args.netlist, library)

    failing, unmatched, resting = [], [], None
    for line in open(args.endpoints):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "failing":
            failing.append(words[1])
        elif words[0] == "unmatched":
            unmatched.append(words[1])
        elif words[0] == "resting":
            resting = int(words[1])
        else:
            die("unread line in %s: %s" % (args.endpoints, line.strip()))
    if resting is None:
        die("%s gives no count of resting points" % args.endpoints)

    kind = {name: library.get(master, {"kind": "box"})["kind"] for name, (master, _) in design.items()}
    for name, (master, _) in design.items():
        if master.startswith("sg13g2_IOPad") or master.startswith("RM_IHPSG13") or master not in library:
            kind[name] = "box"
        elif master.startswith("sg13g2_tie"):
            kind[name] = "tie"
        elif master.startswith("sg13g2_") and library[master]["kind"] == "comb" and "stdcell" not in library[master]["file"]:
            kind[name] = "box"
        elif kind[name] == "comb" and not re.fullmatch(r"_\d+_", name):
            # A cell that the RTL instantiates by name (a reset bypass mux, a
            # clock mux) is met by name, like a register: it is no copy
            kind[name] = "named"

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in design.items():
        for pin, net in connections.items():
            if direction(library, master, pin) == "output":
                if net in drivers:
                    die("net %s has two drivers" % net)
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    for register in unmatched:
        if register not in design or kind[register] != "seq":
            die("new register %s is not a register of %s" % (register, args.netlist))

    def cone_inputs(net, seen):
        """Nets of the combinational fan-in of net (itself included)."""
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver and kind[driver[0]] in ("comb",):
                master, connections = design[driver[0]]
                for pin, other in connections.items():
                    if direction(library, master, pin) != "output":
                        stack.append(other)
        return seen

    # Points resting on the new registers: the data pins of registers, the
    # enables of clock gates and the input pins of pads and macros whose
    # combinational fan-in reaches a new register's output
    new_outputs = {net for register in unmatched for pin, net in design[register][1].items()
                   if direction(library, design[register][0], pin) == "output"}
    found = []
    for name, (master, connections) in design.items():
        # The new registers are no points of the comparison: their cones come with them
        if kind[name] == "comb" or kind[name] == "tie" or name in unmatched:
            continue
        for pin, net in sorted(connections.items()):
            if direction(library, master, pin) == "output":
                continue
            if kind[name] == "seq" and pin != "D":
                continue
            if kind[name] == "gate" and pin not in ("GATE",):
                continue
            if cone_inputs(net, set()) & new_outputs:
                found.append("%s:%s" % (name, "data" if kind[name] == "seq" else pin))
    if len(found) != resting:
        die("%d points rest on the new registers in %s, the checker counts %d" % (len(found), args.netlist, resting))

    points = sorted(set(failing) | set(found))
    if args.points:
        with open(args.points, "w") as out:
            out.writelines(point + "\n" for point in points)

    # Names of copies
    used = set()
    names = {}

    def copy_name(name):
        if name not in names:
            base = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
            candidate, index = base, 1
            while candidate in used:
                candidate = "%s_%d" % (base, index)
                index += 1
            used.add(candidate)
            names[name] = candidate
        return names[name]

    edits = []
    copied = {}
    new_registers = set(unmatched)

    def reference(net):
        """How the database reaches net: a new net, or the net of a database pin."""
        driver = drivers.get(net)
        if driver is None:
            die("net %s has no driver in %s" % (net, args.netlist))
        inst, pin = driver
        if kind[inst] in ("comb", "tie"):
            copy(inst)
            return ["new", copy_name("net:" + net)]
        if inst in new_registers:
            return ["new", copy_name("net:" + net)]
        return ["db", inst, pin]

    def copy(inst):
        if inst in copied:
            return
        master, connections = design[inst]
        copied[inst] = copy_name("cell:" + inst)
        edits.append(["cell", copied[inst], master])
        for pin, net in sorted(connections.items()):
            if direction(library, master, pin) == "output":
                edits.append(["conn", copied[inst], pin, "new", copy_name("net:" + net)])
            else:
                edits.append(["conn", copied[inst], pin] + reference(net))

    # The new registers
    gate_outputs = {}
    for name, (master, connections) in design.items():
        if kind[name] == "gate":
            for pin, net in connections.items():
                if direction(library, master, pin) == "output":
                    gate_outputs[net] = (name, pin)
    for register in sorted(unmatched):
        master, connections = design[register]
        if master not in twins:
            die("new register %s has master %s, which has no scan twin" % (register, master))
        edits.append(["flop", register, twins[master]])
        clock = connections.get("CLK")
        if clock not in gate_outputs:
            die("new register %s takes its clock from %s, not from a clock gate" % (register, clock))
        edits.append(["clock", register] + list(gate_outputs[clock]))
        reset = connections.get("RESET_B")
        others = [inst for inst, pin in loads[reset] if pin == "RESET_B" and inst not in new_registers and kind[inst] == "seq"]
        if not others:
            die("new register %s has a reset that no old register shares" % register)
        edits.append(["reset", register, sorted(others)[0]])
        for pin, net in sorted(connections.items()):
            if pin in ("CLK", "RESET_B"):
                continue
            if direction(library, master, pin) == "output":
                edits.append(["conn", register, pin, "new", copy_name("net:" + net)])
            else:
                edits.append(["conn", register, pin] + reference(net))

    # The old registers' pins, moved
    moves = 0
    for point in points:
        inst, pin = point.rsplit(":", 1)
        if inst not in design:
            die("endpoint %s is not in %s" % (point, args.netlist))
        if inst in new_registers:
            continue
        master, connections = design[inst]
        pin = "D" if pin == "data" else pin
        if pin not in connections:
            die("endpoint %s: no pin %s on %s" % (point, pin, master))
        edits.append(["move", inst, pin] + reference(connections[pin]))
        moves += 1

    # Scan-out readers: the loads of each chain's tail tie in the released
    # netlist, whose names the database keeps (4_stitch moved them onto the
    # tail flop's output)
    released = read_netlist(args.old_netlist, library)
    released_loads = collections.defaultdict(list)
    for name, (master, connections) in released.items():
        for pin, net in connections.items():
            if direction(library, master, pin) != "output":
                released_loads[net].append((name, pin))
    tails = 0
    for name, (master, connections) in released.items():
        match = re.search(r"scan_tail\D*(\d+)", name)
        if master.startswith("sg13g2_tielo") and match:
            for inst, pin in sorted(released_loads[connections["L_LO"]]):
                edits.append(["tail", match.group(1), inst, pin])
                tails += 1
    if not tails:
        die("no scan tail ties with readers in %s" % args.old_netlist)

    with open(args.out, "w") as out:
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    masters = collections.Counter(design[inst][0] for inst in copied)
    print("cones: %d endpoints (%d failing, %d resting on %d new registers), %d moved, %d cells copied, %d nets"
          % (len(points), len(failing), len(found), len(unmatched), moves, len(copied),
             len({edit[-1] for edit in edits if edit[0] == "conn" and edit[3] == "new"})))
    print("cones: copied masters " + ", ".join("%s %d" % item for item in sorted(masters.items())))


if __name__ == "__main__":
    main()

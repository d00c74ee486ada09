#!/usr/bin/env python3
"""Cells and registers by unit, from a synthesis report that kept the units whole."""

import argparse
import re
import sys

REGISTER = re.compile(r"^sg13g2_(s?dfrbp|dl)")

# Rows of the table: label, module, instances in the chip
LANE_ROWS = [
    ("lane control, event queue and counters", "lane"),
    ("bit unit", "bit_unit"),
    ("FEC decoder", "fec_decoder"),
    ("demodulator glue", "lane_demod"),
    ("sample capture", "rx_capture"),
    ("NCO and derotator", "nco_derotator"),
    ("access correlator", "access_correlator"),
    ("symbol decision", "symbol_decide"),
    ("phase extraction", "phase_extract"),
    ("timing loop", "timing_loop"),
    ("frequency loop", "freq_loop"),
]
SHARED_ROWS = [
    ("slot scheduler", "slot_scheduler"),
    ("channel-quality unit", "channel_quality"),
    ("context manager", "context_manager"),
    ("radio controller", "radio_ctrl"),
    ("host registers", "host_regs"),
    ("SPI target", "spi_target"),
    ("BIST controller", "mbist"),
    ("clocks and resets", "clock_reset"),
]


def read_stat(path):
    modules = {}
    name = None
    in_submodules = False
    with open(path) as report:
        for line in report:
            heading = re.match(r"^=== (.+) ===$", line)
            if heading:
                name = heading.group(1)
                in_submodules = False
                if name != "design hierarchy":
                    modules[name] = {"cells": 0, "registers": 0, "area": 0.0, "sub": {}, "macros": 0, "pads": 0}
                continue
            if name is None or name == "design hierarchy":
                continue
            words = line.split()
            if len(words) >= 3 and words[1] == "-" and words[2] == "submodules":
                in_submodules = True
                continue
            if in_submodules and len(words) == 3 and words[1] == "-":
                modules[name]["sub"][words[2]] = int(words[0])
                continue
            if len(words) == 3 and words[2] != "cells" and re.match(r"^\d+$", words[0]) and re.match(r"^[\d.]+$", words[1]):
                count, area, cell = int(words[0]), float(words[1]), words[2]
                entry = modules[name]
                if cell.startswith("RM_"):
                    entry["macros"] += count
                elif cell.startswith("sg13g2_IOPad"):
                    entry["pads"] += count
                else:
                    entry["cells"] += count
                    entry["area"] += area
                    if REGISTER.match(cell):
                        entry["registers"] += count
    return modules


def base(modules, wanted):
    """Variants of one module (parameters, copies) summed under its name."""
    found = [name for name in modules if name == wanted or name.startswith(wanted + "__") or name.startswith(wanted + "$")]
    return found


def own(modules, wanted):
    names = base(modules, wanted)
    if not names:
        sys.exit(f"size_by_unit: module {wanted} is not in the report")
    cells = sum(modules[name]["cells"] for name in names)
    registers = sum(modules[name]["registers"] for name in names)
    area = sum(modules[name]["area"] for name in names)
    return cells, registers, area, len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--flat-netlist", required=True, help="the flow's flat synthesized netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_stat(args.stat)
    flat_cells = flat_registers = 0
    with open(args.flat_netlist) as netlist:
        for line in netlist:
            instance = re.match(r"^\s+((sg13g2|RM)_\w+)\s+\S+\s*\(", line)
            if instance:
                flat_cells += 1
                flat_registers += bool(REGISTER.match(instance.group(1)))
    if flat_cells == 0:
        sys.exit(f"size_by_unit: no cells found in {args.flat_netlist}")
    for needed in ("baltrum_chip", "baltrum_core", "lane", "bist_collar"):
        if not base(modules, needed):
            sys.exit(f"size_by_unit: no module {needed} in {args.stat}")

    lanes = modules["baltrum_core"]["sub"].get("lane", 0)
    if lanes != 4:
        sys.exit(f"size_by_unit: baltrum_core holds {lanes} lanes, not 4")

    rows = []
    total_cells = 0
    total_registers = 0
    total_area = 0.0

    lane_cells = lane_registers = 0
    lane_area = 0.0
    for label, module in LANE_ROWS:
        cells, registers, area, _ = own(modules, module)
        rows.append((f"lane: {label}", cells, registers, area, "4"))
        lane_cells += cells
        lane_registers += registers
        lane_area += area
    rows.append(("one lane", lane_cells, lane_registers, lane_area, ""))
    rows.append(("four lanes", 4 * lane_cells, 4 * lane_registers, 4 * lane_area, ""))
    total_cells += 4 * lane_cells
    total_registers += 4 * lane_registers
    total_area += 4 * lane_area

    for label, module in SHARED_ROWS:
        cells, registers, area, _ = own(modules, module)
        rows.append((label, cells, registers, area, "1"))
        total_cells += cells
        total_registers += registers
        total_area += area

    cells, registers, area, count = own(modules, "bist_collar")
    rows.append(("BIST collars, all together", cells, registers, area, str(count)))
    total_cells += cells
    total_registers += registers
    total_area += area

    core = modules["baltrum_core"]
    rows.append(("SRAM output registers and core wiring", core["cells"], core["registers"], core["area"], "1"))
    total_cells += core["cells"]
    total_registers += core["registers"]
    total_area += core["area"]

    chip = modules["baltrum_chip"]
    if chip["cells"]:
        rows.append(("chip level, outside the core", chip["cells"], chip["registers"], chip["area"], "1"))
    total_cells += chip["cells"]
    total_registers += chip["registers"]
    total_area += chip["area"]

    pads = chip["pads"]
    macros = core["macros"]
    listed = {m for _, m in LANE_ROWS + SHARED_ROWS} | {"baltrum_core", "baltrum_chip", "bist_collar", "scan_tail"}
    unlisted = [name for name in modules if modules[name]["cells"] > 0 and not any(name in base(modules, m) for m in listed)]
    if unlisted:
        sys.exit(f"size_by_unit: modules with cells but no row: {', '.join(unlisted)}")
    scan_tail = own(modules, "scan_tail")
    tails = modules["clock_reset"]["sub"].get("scan_tail", 0)
    scan_tail = (tails * scan_tail[0], tails * scan_tail[1], tails * scan_tail[2], tails)
    total_cells += scan_tail[0]
    total_registers += scan_tail[1]
    total_area += scan_tail[2]
    rows.append(("scan chain ends, all together", scan_tail[0], scan_tail[1], scan_tail[2], str(tails)))

    # Every cell of the hierarchy is in exactly one row
    def whole(name):
        entry = modules[name]
        return entry["cells"] + sum(count * whole(sub) for sub, count in entry["sub"].items())
    if whole("baltrum_chip") != total_cells:
        sys.exit(f"size_by_unit: rows give {total_cells} cells, the hierarchy {whole('baltrum_chip')}")

    with open(args.out, "w") as out:
        out.write(".. Generated by scripts/size_by_unit.py from the synthesis report that keeps the units whole\n")
        out.write(".. (make size-report); do not edit.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - unit\n     - instances\n     - cells\n     - registers\n     - cell area (um2)\n")
        for label, cells, registers, area, count in rows:
            out.write(f"   * - {label}\n     - {count}\n     - {cells:,}\n     - {registers:,}\n     - {area:,.0f}\n")
        out.write(f"   * - standard cells in all\n     - \n     - {total_cells:,}\n     - {total_registers:,}\n"
                  f"     - {total_area:,.0f}\n")
        out.write(f"   * - pads and SRAMs\n     - \n     - {pads} pads, {macros} SRAMs\n     - \n     - \n")
        out.write("\n")
        out.write("The lane rows give one lane's figures. ")
        out.write(f"This synthesis keeps the units whole and so differs a little from the flow's flat netlist: "
                  f"{total_cells + pads + macros:,} cells here and {flat_cells:,} there, pads and SRAMs included, "
                  f"with {total_registers:,} and {flat_registers:,} registers.\n")
    print(f"size-report: {total_cells:,} standard cells, {total_registers:,} registers, "
          f"{pads} pads, {macros} SRAMs; written to {args.out}")


if __name__ == "__main__":
    main()

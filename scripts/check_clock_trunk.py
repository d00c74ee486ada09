#!/usr/bin/env python3
"""Width of the routed clock trunk, from the clk pad to the first branch buffers."""

import argparse
import math
import re
import sys

import lefdef


def trace_trunk(nets, components, pad, pad_pin, buffer_pattern):
    """Nets from the pad through single buffers, up to the first net that fans out."""
    by_pin = {pin: name for name, pins in nets.items() for pin in pins}
    driver = (pad, pad_pin)
    net = by_pin.get(driver)
    if net is None:
        raise lefdef.ReadError(f"no net on {pad}/{pad_pin}")
    trunk = []
    while net is not None and net not in trunk:
        trunk.append(net)
        loads = [pin for pin in nets[net] if pin != driver]
        if len(loads) != 1:
            break
        inst, pin = loads[0]
        master = components.get(inst, {}).get("master", "")
        if not re.fullmatch(buffer_pattern, master) or pin != "A":
            break
        driver = (inst, "X")
        net = by_pin.get(driver)
    return trunk


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF first, then the cell LEFs")
    parser.add_argument("--pad", default="u_pad_clk")
    parser.add_argument("--pad-pin", default="p2c")
    parser.add_argument("--buffers", default=r"sg13g2_buf_\d+", help="masters that the trunk passes through")
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--stub", type=float, default=5.0, help="longest pin-access piece exempt from the width rule (um)")
    args = parser.parse_args()

    try:
        lef = lefdef.read_lef(args.lef)
        layout = lefdef.Def(args.def_path)
        components = layout.components()
        nets = layout.nets()
        rules = layout.nondefault_rules()
        trunk = trace_trunk(nets, components, args.pad, args.pad_pin, args.buffers)
        print(f"trunk: {len(trunk)} nets from {args.pad}/{args.pad_pin}: {' '.join(trunk)}")
        failed = False
        for net in trunk:
            entry = layout.net_entry("NETS", net)
            rule_name = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
            rule = rules.get(rule_name.group(1), {}) if rule_name else {}
            if rule_name and rule_name.group(1) not in rules:
                raise lefdef.ReadError(f"net {net} names rule {rule_name.group(1)}, which the DEF does not define")

            def width_of(layer, taper, rule=rule):
                minimum = lef["layers"][layer]["width"]
                return minimum if taper else rule.get(layer, minimum)

            wires, _ = layout.wiring(entry, width_of)
            if not wires:
                print(f"trunk: {net} has no routed wire")
                failed = True
                continue
            lengths = {}
            for wire in wires:
                layer = wire["layer"]
                minimum = lef["layers"][layer]["width"]
                length = math.dist(wire["start"], wire["end"])
                wide = wire["width"] >= args.factor * minimum - 1e-6
                key = (layer, wire["width"], wide)
                lengths[key] = lengths.get(key, 0.0) + length
                if not wide and length > args.stub:
                    failed = True
                    print(f"trunk: {net}: {length:.2f} um on {layer} at {wire['width']:g} um, under "
                          f"{args.factor:g} x {minimum:g} um, from {wire['start']} to {wire['end']}")
            for (layer, width, wide), length in sorted(lengths.items()):
                note = "" if wide else " under the width rule"
                print(f"trunk: {net}: {layer} at {width:g} um, {length:.1f} um{note}")
    except (OSError, KeyError, lefdef.ReadError) as error:
        print(f"trunk: FAIL, cannot judge: {error}")
        return 1
    print(f"trunk: {'FAIL' if failed else 'PASS'}, every piece longer than {args.stub:g} um at "
          f"{args.factor:g} times its layer's minimum width or more")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

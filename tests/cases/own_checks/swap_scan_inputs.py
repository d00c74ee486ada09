#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of its first two scan flops swapped."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()
found = list(re.finditer(r"\.SCD\(([^()]*?)\s*\)", text))
if len(found) < 2:
    sys.exit(f"{source}: fewer than two scan inputs")
first, second = found[0], found[1]
swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
           + text[second.end(1):])
with open(target, "w") as stream:
    stream.write(swapped)
print(f"swapped scan inputs {first.group(1).strip()} and {second.group(1).strip()}")

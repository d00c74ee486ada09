#!/usr/bin/env python3
"""Judge a scan shift run: each chain's pattern comes out after exactly its length."""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) flops (\d+) lockups (\d+) head (\S+) tail (\S+)\s*$", line)
            if not match:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            chains[int(match.group(1))] = int(match.group(2))
    return chains


def lag_of(applied, seen):
    """Shift after which the output repeats the input, judged over every known output bit."""
    known = [index for index, bit in enumerate(seen) if bit != "x"]
    if not known or any(bit == "x" for bit in seen[known[0]:]):
        return None
    for lag in range(known[0] + 1):
        if all(seen[index] == applied[index - lag] for index in range(max(lag, known[0]), len(seen))):
            return lag
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the scan shift bench")
    parser.add_argument("--chains", required=True, help="chain report of the stitching stage")
    parser.add_argument("--margin", type=int, default=64, help="bits that must come out after the longest chain")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        with open(args.log) as stream:
            text = stream.read()
    except (OSError, ValueError) as error:
        print(f"scan-shift: FAIL, cannot judge: {error}")
        return 1
    if len(chains) != 6 or sorted(chains) != list(range(6)):
        print(f"scan-shift: FAIL, cannot judge: {len(chains)} chains in {args.chains}, expected 0 to 5")
        return 1
    done = re.search(r"scan-shift: (\d+) cycles done", text)
    if not done:
        print(f"scan-shift: FAIL, cannot judge: the run in {args.log} did not finish")
        return 1

    failed = False
    for chain, length in sorted(chains.items()):
        applied = re.search(rf"^scan-shift: chain {chain} in  ([01]+)$", text, re.M)
        seen = re.search(rf"^scan-shift: chain {chain} out ([01x]+)$", text, re.M)
        if not applied or not seen or len(applied.group(1)) != len(seen.group(1)):
            print(f"scan-shift: chain {chain}: no complete input and output in the log")
            failed = True
            continue
        applied, seen = applied.group(1), seen.group(1)
        if len(seen) < length + args.margin:
            print(f"scan-shift: chain {chain}: {len(seen)} cycles are too few for {length} flops")
            failed = True
            continue
        lag = lag_of(applied, seen)
        if lag is None:
            unknown = seen.count("x")
            print(f"scan-shift: chain {chain}: the output never follows the input "
                  f"({unknown} unknown bits, first known at cycle {len(seen) - len(seen.lstrip('x'))})")
            failed = True
        elif lag + 1 != length:
            print(f"scan-shift: chain {chain}: pattern out after {lag + 1} cycles, the chain has {length} flops")
            failed = True
        else:
            print(f"scan-shift: chain {chain}: {length} flops, pattern out after {lag + 1} cycles, "
                  f"{len(seen) - lag} bits compared")
    print(f"scan-shift: {'FAIL' if failed else 'PASS'}, {len(chains)} chains")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

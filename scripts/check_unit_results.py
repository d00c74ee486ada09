#!/usr/bin/env python3
"""Unit-bench results against the list of listed misses."""

import argparse
import re
import sys
from pathlib import Path

CASE = re.compile(r"^case (\S+) +(pass|FAIL)\b")


def read_misses(path):
    misses = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            problems.append(f"{path}:{number}: a listed miss needs a bench, a case and a reason")
            continue
        bench, case, reason = fields
        if (bench, case) in misses:
            problems.append(f"{path}:{number}: {bench} {case} is listed twice")
        misses[(bench, case)] = reason
    return misses, problems


def read_run(path, problems):
    """Case verdicts of one run, or None when the run did not reach its end."""
    lines = path.read_text(errors="replace").splitlines() if path.exists() else []
    verdicts = {}
    ended = False
    unfinished = False
    for line in lines:
        match = CASE.match(line)
        if match:
            verdicts[match.group(1)] = match.group(2)
        elif line.startswith("unfinished"):
            problems.append(f"{path.name}: {line}")
            unfinished = True
        elif line == "end of bench":
            ended = True
    if not ended or unfinished:
        tail = "\n    ".join(lines[-5:]) or "(no output)"
        problems.append(f"{path.name}: the bench did not run to its end, last lines:\n    {tail}")
        return None
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--misses", required=True, help="list of listed misses")
    parser.add_argument("logs", nargs="+", help="one output file per run, named BENCH.log or BENCH.PART.log")
    args = parser.parse_args()

    misses, problems = read_misses(args.misses)

    # Cases of every bench, from all of its runs
    benches = {}
    for name in args.logs:
        path = Path(name)
        bench = path.name.split(".")[0]
        cases = benches.setdefault(bench, {})
        verdicts = read_run(path, problems)
        if verdicts is None:
            continue
        for case, verdict in verdicts.items():
            if case in cases:
                problems.append(f"{bench} {case}: reported twice")
            cases[case] = verdict

    for bench, cases in benches.items():
        passed = listed = 0
        for case, verdict in cases.items():
            reason = misses.get((bench, case))
            if verdict == "pass" and reason is None:
                passed += 1
            elif verdict == "pass":
                problems.append(f"{bench} {case}: listed miss passes, so take it off the list")
            elif reason is None:
                problems.append(f"{bench} {case}: FAIL")
            else:
                listed += 1
                print(f"{bench} {case}: listed miss ({reason})")
        failed = len(cases) - passed - listed
        print(f"{bench}: {len(cases)} cases, {passed} pass, {listed} listed {'miss' if listed == 1 else 'misses'}, "
              f"{failed} {'failure' if failed == 1 else 'failures'}")

    # Every listed miss must name a case that ran
    for bench, case in misses:
        if bench not in benches:
            problems.append(f"{bench} {case}: listed miss of a bench that did not run")
        elif case not in benches[bench]:
            problems.append(f"{bench} {case}: listed miss that did not run")

    for problem in problems:
        print(f"unit tests: {problem}")
    if problems:
        print(f"unit tests: FAIL, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
        return 1
    print("unit tests: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

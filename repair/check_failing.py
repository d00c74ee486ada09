#!/usr/bin/env python3
"""Judges the bench logs of release 1.4's RTL under release 1.5's bench: every
test that release 1.5 adds must have failed there with its own message.

Each line of the list names a log and a scenario. The log must have run to its
verdict and hold a mismatch line that starts with the scenario's name."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--list", required=True)
parser.add_argument("--logs", required=True)
args = parser.parse_args()

failures = 0
checked = 0
for number, line in enumerate(open(args.list), 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 2:
        sys.exit("check_failing: %s line %d: want a log name and a scenario, got '%s'" % (args.list, number, line))
    log_name, scenario = fields
    checked += 1
    path = os.path.join(args.logs, log_name)
    if not os.path.exists(path):
        print("check_failing: %s: no log %s" % (scenario, path))
        failures += 1
        continue
    text = open(path, errors="replace").read()
    if not re.search(r"^BENCH (PASS|FAIL)", text, re.M):
        print("check_failing: %s: %s has no verdict, the run did not end" % (scenario, log_name))
        failures += 1
        continue
    found = re.findall(r"^MISMATCH at [0-9.]+ ns: %s: .*$" % re.escape(scenario), text, re.M)
    if not found:
        print("check_failing: %s: not failed in %s" % (scenario, log_name))
        failures += 1
        continue
    print("check_failing: %s fails in %s (%d lines), first: %s" % (scenario, log_name, len(found), found[0]))

if checked == 0:
    sys.exit("check_failing: %s lists no test" % args.list)
if failures:
    sys.exit("check_failing: %d of %d tests did not fail as listed" % (failures, checked))
print("check_failing: all %d tests failed as listed" % checked)

#!/usr/bin/env bash
# Fails on the router's timer warnings that mean a constraint fell through:
# a name that matches nothing, an exception left with nothing, an unconstrained
# port or endpoint (check_setup), and on any error line.
set -euo pipefail
log=$1
[[ -s $log ]] || { echo "$log: missing or empty"; exit 1; }
grep -q '^ci: done' "$log" || { echo "$log: the checks did not finish"; exit 1; }
pattern='^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing|empty)|^Warning: There (are|is) [0-9]+|^\[ERROR|^Error'
if grep -E -A20 "$pattern" "$log" | grep -v '^--$' | sed -n '1,60p' | grep -E . ; then
    echo "$log: constraint or set-up faults above"
    exit 1
fi
echo "$log: no unmatched constraint, no unconstrained endpoint"

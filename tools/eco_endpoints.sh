#!/usr/bin/env bash
# Changed endpoints of an ECO, from the checker's diagnosis of the released
# netlist (ECO_OLD) against the new synthesis (ECO_NEW), registers free, mode
# settled. Writes ECO_ENDPOINTS, one item a line:
#   failing POINT      a differing point as the report spells it ("instance:pin")
#   unmatched REG      a register of the new netlist without a partner (a new register)
#   resting N          how many points the checker could not compare in full
#                      because they rest on those registers; eco/cones.py finds
#                      them in the new netlist and must find exactly N
# search: moved makes the checker list the differing points among the paired
# registers (with search: all it stops at "no relation between the registers"
# and lists none). Its verdict is then no answer (2) or not equivalent (1).
# The list must be whole (as many as failing_found, none cut off), or this fails.
# The checker refuses links and inputs in its working folder, so it runs in the
# real folder of ECO_DIR with its inputs one folder below.
set -euo pipefail
old=$(realpath "$ECO_OLD")
new=$(realpath "$ECO_NEW")
mkdir -p "$ECO_DIR"
work=$(realpath "$ECO_DIR")
out=$(realpath -m "$ECO_ENDPOINTS")
mapfile -t libs < <(tclsh <(echo 'source flow/config.tcl
foreach lib $corner_libs(slow) { puts $lib }
foreach master $sram_masters { puts $sram_lib($master,slow) }'))

rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"
{
    echo "input_paths: ['in/old.v', 'in/new.v']"
    echo "verilog_design1_top: 'baltrum_chip'"
    echo "verilog_design2_top: 'baltrum_chip'"
    printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
    echo "registers: free"
    echo "mode: settled"
    echo "clock: ['clk', 'spi_sck']"
    echo "control_rule: off"
    echo "logic_that_cancels: allow"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "search: moved"
    echo "max_reported_differences: 100000"
    echo "threads: ${THREADS:-8}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-2400}"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
# Not equivalent (1), or no answer (2) with a diagnosis, is the expected answer
case $status in
    1|2) ;;
    0) echo "eco-endpoints: the netlists are equivalent, so there is nothing to change"; exit 1 ;;
    *) echo "eco-endpoints: the checker gave no diagnosis (exit $status)"; exit 1 ;;
esac
python3 - report.json "$out" <<'PY'
import json, re, sys
report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or sys.exit("eco-endpoints: report.json has no diagnosis")
failing = diagnosis.get("failing")
found = diagnosis.get("failing_found")
if not isinstance(failing, list) or not isinstance(found, int):
    sys.exit("eco-endpoints: diagnosis lacks failing or failing_found")
if report.get("comparison", {}).get("differences_truncated"):
    sys.exit("eco-endpoints: the report says its differences are cut short")
points = []
for item in failing:
    if item.get("golden") != item.get("candidate") or not item.get("candidate"):
        sys.exit("eco-endpoints: a failing point with two names: %r" % item)
    points.append(item["candidate"])
if len(points) != found or len(set(points)) != len(points):
    sys.exit("eco-endpoints: %d failing points listed, %d distinct, failing_found says %d"
             % (len(points), len(set(points)), found))
unmatched = []
for item in diagnosis.get("unmatched") or []:
    if item.get("design") != "candidate" or item.get("cause") != "no partner":
        sys.exit("eco-endpoints: an unmatched register that is not a new one: %r" % item)
    unmatched.append(item["register"])
resting = 0
for note in diagnosis.get("notes") or []:
    match = re.match(r"(\d+) points rest on registers without partner", note)
    if match:
        resting = int(match.group(1))
if unmatched and not resting:
    sys.exit("eco-endpoints: new registers but no count of the points resting on them")
with open(sys.argv[2], "w") as out:
    out.writelines("failing %s\n" % point for point in sorted(points))
    out.writelines("unmatched %s\n" % name for name in sorted(unmatched))
    out.write("resting %d\n" % resting)
print("eco-endpoints: %d differing points (failing_found %d), %d new registers, %d points resting on them"
      % (len(points), found, len(unmatched), resting))
PY

#!/usr/bin/env bash
# Proves a flow netlist equal to the RTL, with scan_en held at 0.
# The checker refuses links and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
set -euo pipefail
netlist=$(realpath "$EQUIV_NETLIST")
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
project=$(pwd)
# The slow-corner libraries of the flow
mapfile -t libs < <(tclsh <(echo 'source flow/config.tcl
foreach lib $corner_libs(slow) { puts $lib }
foreach master $sram_masters { puts $sram_lib($master,slow) }'))

rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"

# Reference: the RTL as word-level cells, nothing optimised
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
rtl=()
for file in $RTL_FILES; do rtl+=("$project/$file"); done
gatesyn ref --top baltrum_chip "${lib_flags[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Pads as buffers
# The checker takes the pad cells for boxes, because of their inout pad pins,
# so a constant on the scan_en port would stop at its pad. In both designs
# each signal pad becomes the buffer that its Liberty function describes
# (p2c = pad, pad = c2p), so that scan_en = 0 reaches the scan flops.
python3 - "$work/in/ref.v" "$work/in/net.v" <<'PY'
import re, sys
pins = {"sg13g2_IOPadIn": {"pad": "A", "p2c": "X"}, "sg13g2_IOPadOut16mA": {"c2p": "A", "pad": "X"}}
cell = re.compile(r"\b(sg13g2_IOPadIn|sg13g2_IOPadOut16mA)(\s+\S+\s*\()(.*?\);)", re.S)
def as_buffer(match):
    body = match.group(3)
    for old, new in pins[match.group(1)].items():
        body, count = re.subn(r"\.%s\s*\(" % old, ".%s(" % new, body)
        if count != 1:
            sys.exit("pad %s: pin %s found %d times" % (match.group(2), old, count))
    return "sg13g2_buf_1" + match.group(2) + body
for path in sys.argv[1:]:
    text, count = cell.subn(as_buffer, open(path).read())
    if count != 40:
        sys.exit("%s: %d signal pads, 40 expected" % (path, count))
    open(path, "w").write(text)
PY

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'baltrum_chip'"
    echo "verilog_design2_top: 'baltrum_chip'"
    printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'spi_sck']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: ${THREADS:-8}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-2400}"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
case $status in
    0) echo "eqcheck: equivalent" ;;
    1) echo "eqcheck: NOT equivalent"; exit 1 ;;
    2) echo "eqcheck: no answer, which counts as a failure"; exit 1 ;;
    *) echo "eqcheck: refused or could not run (exit $status)"; exit 1 ;;
esac

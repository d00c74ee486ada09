#!/bin/sh
# Probe of sign-off's mutant 105 (the DPSK centre fraction's value while the
# lane is not in a DPSK part: bit 3 of the constant inverted, so the fraction
# rests at 8/16 of a sample instead of 0). Builds the lane_demod unit testbench
# on the release's RTL and on a copy with that one change, runs both on the same
# 96 DPSK runs at the smallest signal, and prints each run's symbol errors side
# by side. The testbench prints the first five DPSK errors of a run by symbol,
# so two runs with five or fewer errors each are compared symbol by symbol.
# Usage: probe_mutant105.sh   (RTL defaults to build/repair/rtl, WORK to
# build/probe_mutant105). Exit status 1 if the mutant cannot be made or a
# build or run does not finish; the comparison itself passes or fails nothing.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/probe_mutant105}
rtl=$(cd "$root" && cd "${RTL:-build/repair/rtl}" && pwd)
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rm -rf "$work"
mkdir -p "$work/mutant"

# The mutant: the fraction's assignment under 'if (!dpsk) begin', 0 made 8.
python3 - "$rtl/symbol_decide.sv" "$work/mutant/symbol_decide.sv" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(if \(!dpsk\) begin\s*\n\s*fraction <= )'0;")
found = pattern.findall(text)
if len(found) != 1:
    sys.exit("unfinished: the fraction's reset under 'if (!dpsk)' found %d times, not once" % len(found))
open(sys.argv[2], "w").write(pattern.sub(r"\g<1>6'sd8;", text))
EOF

build() {
  dir=$1; decide=$2
  sources="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $rtl/clock_gate.sv"
  for name in rx_capture nco_derotator phase_extract freq_loop timing_loop; do
    sources="$sources $rtl/$name.sv"
  done
  sources="$sources $decide $rtl/access_correlator.sv $rtl/lane_demod.sv"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    -GCORR_PHASES=4 -j "${VERILATOR_JOBS:-3}" --top-module lane_demod_tb -Mdir "$work/$dir" -o tb \
    $sources "$root/tests/unit/lane_demod/lane_demod_tb.sv" >"$work/$dir.log" 2>&1 \
    || { echo "unfinished: build $dir failed (see $work/$dir.log)"; exit 1; }
}
build rtl "$rtl/symbol_decide.sv" &
first=$!
build mut "$work/mutant/symbol_decide.sv" &
second=$!
wait $first || exit 1
wait $second || exit 1
[ -x "$work/rtl/tb" ] && [ -x "$work/mut/tb" ] || { echo "unfinished: a model was not built"; exit 1; }

errors() {
  grep -q '^syncs 1,' "$1" || { echo "unfinished: $1 has no single sync"; exit 1; }
  count=$(sed -n 's/^syncs .*DPSK symbols checked [0-9]*, errors \([0-9]*\),.*/\1/p' "$1")
  [ -n "$count" ] || { echo "unfinished: no error count in $1"; exit 1; }
  at=$(sed -n 's/^DPSK error at symbol \([0-9]*\):.*/\1/p' "$1" | tr '\n' ' ')
  echo "$count [${at% }]"
}

printf '%-44s %-22s %s\n' run rtl mutant
for mode in 4 5; do
  for pulse in 0 1; do
    for shift in 0 0.25 0.5 0.75; do
      for seed in 501 502 503 504 505 506; do
        case $seed in
          501|503|505) offset=75000; ppm=50 ;;
          *) offset=-75000; ppm=-50 ;;
        esac
        args="+mode=$mode +pulse=$pulse +shift=$shift +seed=$seed +offset_hz=$offset +ppm=$ppm +amplitude=12 +payload=300"
        name=m$mode.p$pulse.s$shift.$seed
        "$work/rtl/tb" $args >"$work/$name.rtl.log" 2>&1 &
        "$work/mut/tb" $args >"$work/$name.mut.log" 2>&1 &
        wait
        got_rtl=$(errors "$work/$name.rtl.log")
        got_mut=$(errors "$work/$name.mut.log")
        printf '%-44s %-22s %s\n' "$name" "$got_rtl" "$got_mut"
      done
    done
  done
done
echo "end of probe"

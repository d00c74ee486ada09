#!/bin/sh
# Builds the lane_demod unit testbench at each correlator size and runs every case.
# Usage: run.sh [CORR_PHASES ...]; SIM_ARGS goes to every simulation.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit_lane_demod}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sizes=${*:-4 6}
rtl=$(cd "$root" && cd "${RTL:-rtl}" && pwd)
mkdir -p "$work"

# The clock gate holds a kit cell, so the kit's cell models are read too.
sources="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $rtl/clock_gate.sv"
for name in rx_capture nco_derotator phase_extract freq_loop timing_loop symbol_decide access_correlator lane_demod; do
  sources="$sources $rtl/$name.sv"
done

failed=0
for phases in $sizes; do
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
      -GCORR_PHASES=$phases -j "${VERILATOR_JOBS:-3}" --top-module lane_demod_tb -Mdir "$work/obj$phases" -o tb \
      $sources "$root/tests/unit/lane_demod/lane_demod_tb.sv" >"$work/build$phases.log" 2>&1; then
    echo "unfinished: build at CORR_PHASES $phases failed (see $work/build$phases.log)"
    exit 1
  fi
  while read -r name args; do
    case "$name" in ''|'#'*) continue ;; esac

    # SEEDS replaces each case's own seed with a list of seeds.
    runs=$name
    if [ -n "$SEEDS" ]; then
      args=$(echo "$args" | sed 's/ *+seed=[0-9]*//')
      runs=""
      for seed in $SEEDS; do
        runs="$runs $name.$seed"
      done
    fi
    for run in $runs; do
      plusargs="$args $SIM_ARGS"
      case "$run" in *.*) plusargs="$plusargs +seed=${run##*.}" ;; esac
      log="$work/$run.$phases.log"
      if "$work/obj$phases/tb" $plusargs >"$log" 2>&1 && tail -n 5 "$log" | grep -q "^BENCH PASS"; then
        result=pass
      else
        result=FAIL
        failed=1
      fi
      printf 'case %-20s %s  %s, %s\n' "$run/$phases" "$result" "$(grep -h '^syncs' "$log")" \
        "$(grep -h '^weights' "$log")"
    done
  done <"$root/tests/unit/lane_demod/cases.txt"
done
echo "end of bench"
exit $failed

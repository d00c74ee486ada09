#!/bin/sh
# Build and run the bit unit's unit testbench; extra arguments and SIM_ARGS go to the simulation
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit_bit_unit/bit_unit
mkdir -p "$work"
cd "$root"
rtl=${RTL:-rtl}
verilator --binary --timing --timescale 1ns/1ps -j "${VERILATOR_JOBS:-2}" -Wno-fatal --assert --x-initial unique \
  --top-module bit_unit_tb -Mdir "$work" \
  tests/unit/bit_unit/lint.vlt $rtl/fec_decoder.sv $rtl/bit_unit.sv $rtl/clock_gate.sv tests/unit/lane/sg13g2_slgcp_1.sv \
  tests/unit/bit_unit/air_format_pkg.sv tests/unit/bit_unit/bit_unit_tb.sv > "$work/build.log"
"$work/Vbit_unit_tb" $SIM_ARGS "$@" > "$work/run.log" 2>&1 || true
awk -v logfile="$work/run.log" -f tests/unit/case_lines.awk "$work/run.log"
grep -qx "BENCH PASS" "$work/run.log"
! grep -q "BENCH FAIL\|%Error" "$work/run.log"

#!/bin/sh
# Build and run the bit unit's unit testbench; extra arguments go to the simulation
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit_bit_unit/bit_unit
mkdir -p "$work"
cd "$root"
rtl=${RTL:-rtl}
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --assert --top-module bit_unit_tb -Mdir "$work" \
  tests/unit/bit_unit/lint.vlt $rtl/fec_decoder.sv $rtl/bit_unit.sv $rtl/clock_gate.sv tests/unit/lane/sg13g2_slgcp_1.sv \
  tests/unit/bit_unit/air_format_pkg.sv tests/unit/bit_unit/bit_unit_tb.sv > "$work/build.log"
"$work/Vbit_unit_tb" "$@" | tee "$work/run.log"
grep -qx "BENCH PASS" "$work/run.log"
! grep -q "BENCH FAIL\|%Error" "$work/run.log"

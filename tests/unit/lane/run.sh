#!/bin/sh
# Lint the lane and build and run its unit testbench; extra arguments and SIM_ARGS go to the simulation
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit_bit_unit/lane
mkdir -p "$work"
cd "$root"
rtl=${RTL:-rtl}

verilator --lint-only -Wall --top-module lane tests/unit/bit_unit/lint.vlt tests/unit/lane/lint.vlt \
  $rtl/lane.sv $rtl/bit_unit.sv $rtl/fec_decoder.sv $rtl/clock_gate.sv $rtl/lane_demod.sv \
  $rtl/rx_capture.sv $rtl/nco_derotator.sv $rtl/phase_extract.sv $rtl/freq_loop.sv $rtl/timing_loop.sv \
  $rtl/symbol_decide.sv $rtl/access_correlator.sv tests/unit/lane/sg13g2_slgcp_1.sv

# The symbol player stands in for lane_demod, so the packets are built as symbols
verilator --binary --timing --timescale 1ns/1ps -j "${VERILATOR_JOBS:-2}" -Wno-fatal --assert --x-initial unique \
  --top-module lane_tb -Mdir "$work" tests/unit/bit_unit/lint.vlt tests/unit/lane/lint.vlt \
  $rtl/lane.sv $rtl/bit_unit.sv $rtl/fec_decoder.sv $rtl/clock_gate.sv tests/unit/lane/sg13g2_slgcp_1.sv \
  tests/unit/lane/demod_player.sv tests/unit/bit_unit/air_format_pkg.sv tests/unit/lane/lane_tb.sv \
  > "$work/build.log"
"$work/Vlane_tb" $SIM_ARGS "$@" > "$work/run.log" 2>&1 || true
awk -v logfile="$work/run.log" -f tests/unit/case_lines.awk "$work/run.log"
grep -qx "BENCH PASS" "$work/run.log"
! grep -q "BENCH FAIL\|%Error" "$work/run.log"

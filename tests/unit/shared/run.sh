#!/bin/sh
# Build and run the shared-unit tests; prints one line per test, and SIM_ARGS goes to every simulation.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit_shared}
rtl=$(cd "$root" && cd "${RTL:-rtl}" && pwd)
model=${SRAM_MODEL:-$root/tests/unit/shared/tb_sram_model.sv}
tests=${TESTS:-"move cancel held underrun collide remap stats commit worst short_lead reset quiet"}

# Behavioural memories with the wrappers' read timing
if [ ! -f "$model" ]; then
    echo "missing SRAM model $model" >&2
    exit 1
fi

# The lane bench's model of the kit's clock-gate cell
gate_model=$root/tests/unit/lane/sg13g2_slgcp_1.sv

mkdir -p "$out"
for unit in slot_scheduler context_manager channel_quality radio_ctrl; do
    verilator --lint-only -Wall --top-module $unit "$root/tests/unit/shared/lint.vlt" "$rtl/$unit.sv" \
        "$rtl/clock_gate.sv" "$gate_model"
done

verilator --binary --timing -j "${VERILATOR_JOBS:-2}" --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --top-module shared_units_tb -Mdir "$out/obj" -o shared_units_tb \
    "$model" "$rtl/clock_gate.sv" "$gate_model" \
    "$rtl/slot_scheduler.sv" "$rtl/context_manager.sv" \
    "$rtl/channel_quality.sv" "$rtl/radio_ctrl.sv" \
    "$root/tests/unit/shared/shared_units_tb.sv" > "$out/build.log"

status=0
for test in $tests; do
    "$out/obj/shared_units_tb" ${SIM_ARGS:-} "+test=$test" > "$out/$test.log" 2>&1 || true
    if grep -q "^BENCH PASS" "$out/$test.log" && ! grep -q "%Error" "$out/$test.log"; then
        printf 'case %-20s pass\n' "$test"
    else
        printf 'case %-20s FAIL (see %s)\n' "$test" "$out/$test.log"
        status=1
    fi
done
echo "end of bench"
exit $status

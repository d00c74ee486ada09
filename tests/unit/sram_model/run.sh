#!/bin/bash
# The project's SRAM models against the kit's, and two wrong models that must differ.
# Usage: tests/unit/sram_model/run.sh; SIM_ARGS goes to every simulation
set -u
cd "$(dirname "$0")/../../.."
out=${OUT:-build/unit_sram_model}
kit_core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
mkdir -p "$out"

build() {
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique \
      -j "${VERILATOR_JOBS:-3}" --top-module sram_model_tb -Mdir "$out/$1" -o sim \
      "$kit_core" "$2" tests/unit/sram_model/sram_model_tb.sv > "$out/$1.build.log" 2>&1
}

# A case passes when the comparison passes (kind pass) or fails on a mismatch (kind differs)
judge() {
  local name=$1 kind=$2 log=$3
  if [ "$kind" = pass ] && grep -q "^BENCH PASS" "$log" && ! grep -q "%Error\|MISMATCH" "$log"; then
    printf 'case %-20s pass\n' "$name"
  elif [ "$kind" = differs ] && grep -q "^MISMATCH" "$log" && grep -q "^BENCH FAIL" "$log"; then
    printf 'case %-20s pass\n' "$name"
  else
    printf 'case %-20s FAIL (see %s)\n' "$name" "$log"
  fi
}

if ! build own tb/sram_models.sv; then
  echo "unfinished: build of the own models failed (see $out/own.build.log)"
  exit 1
fi
"$out/own/sim" ${SIM_ARGS:-} > "$out/compare.log" 2>&1
judge compare pass "$out/compare.log"

# A stuck bit from the model's own fault plusarg
"$out/own/sim" ${SIM_ARGS:-} +sram_fault0=hopmap:stuck1:3:5:0:0:1000 > "$out/stuck_bit.log" 2>&1
judge stuck_bit differs "$out/stuck_bit.log"

# A write that ORs the data into the old word, as fakeram's models do
sed 's/word = (old_word \& ~mask) | (data_in \& mask);/word = old_word | (data_in \& mask);/' tb/sram_models.sv \
    > "$out/or_write.sv"
if cmp -s tb/sram_models.sv "$out/or_write.sv"; then
  echo "unfinished: the write of tb/sram_models.sv was not found to change"
  exit 1
fi
if ! build or_write "$out/or_write.sv"; then
  echo "unfinished: build of the OR-write model failed (see $out/or_write.build.log)"
  exit 1
fi
"$out/or_write/sim" ${SIM_ARGS:-} > "$out/or_write.log" 2>&1
judge or_write differs "$out/or_write.log"
echo "end of bench"

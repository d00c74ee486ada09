#!/bin/bash
# Unit tests of the SPI target, host registers, BIST and clock_reset.
# Usage: tests/unit/infra/run.sh [bench ...] [-- plusargs]; SIM_ARGS goes to every simulation
set -u
cd "$(dirname "$0")/../../.."
out=${OUT:-build/unit_infra}
rtl=${RTL:-rtl}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$lib/sg13g2_sram/verilog
cells="$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v $lib/sg13g2_stdcell/verilog/sg13g2_udp.v"
macros="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

declare -A sources
sources[spi_tb]="$rtl/sync_2ff.sv $rtl/clock_gate.sv $rtl/spi_target.sv $rtl/host_regs.sv $cells"
sources[host_regs_tb]="$rtl/clock_gate.sv $rtl/host_regs.sv $cells"
sources[bist_tb]="$rtl/sync_2ff.sv $rtl/clock_gate.sv $rtl/bist_collar.sv $rtl/mbist.sv $rtl/sram_512x32.sv $rtl/sram_512x64.sv $rtl/sram_64x64.sv $macros $cells"
sources[clock_reset_tb]="$rtl/sync_2ff.sv $rtl/clock_mux.sv $rtl/scan_tail.sv $rtl/clock_reset.sv $cells"

benches=()
plusargs=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    plusargs=("$@")
    break
  fi
  benches+=("$1")
  shift
done
[ ${#benches[@]} -eq 0 ] && benches=(spi_tb host_regs_tb bist_tb clock_reset_tb)

failed=0
for bench in "${benches[@]}"; do
  dir=$out/$bench
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique \
      -j "${VERILATOR_JOBS:-3}" --top-module "$bench" -Mdir "$dir" -o sim \
      ${sources[$bench]} tests/unit/infra/$bench.sv > "$dir/build.log" 2>&1; then
    echo "unfinished: $bench build failed (see $dir/build.log)"
    exit 1
  fi
  "$dir/sim" ${SIM_ARGS:-} "${plusargs[@]}" > "$dir/run.log" 2>&1
  status=$?
  last=$(grep -E "BENCH (PASS|FAIL)" "$dir/run.log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "%Error\|Assertion failed" "$dir/run.log"; then
    printf 'case %-20s pass\n' "$bench"
  else
    printf 'case %-20s FAIL (see %s)\n' "$bench" "$dir/run.log"
    failed=1
  fi
done
echo "end of bench"
exit $failed

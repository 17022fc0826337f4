#!/usr/bin/env bash
# Builds the top-level testbench once and runs every test on it
set -u

cd "$(dirname "$0")/.."
build=build/tb
mkdir -p "$build/logs"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  echo "+define+FUNCTIONAL"
  echo rtl/baffin_pkg.sv
  ls rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv
  echo tb/models/sg13g2_slgcp_1.v
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo tb/baffin_doa_port_checker.sv
  echo tb/baffin_doa_tb.sv
} > "$build/files.f"

# Unique X start values let +verilator+rand+reset+2 randomize the state
if ! verilator --binary --timing -Wno-fatal --top-module baffin_doa_tb \
    --x-initial unique --threads 1 --build-jobs 4 --Mdir "$build/obj" -o baffin_doa_tb \
    -f "$build/files.f" > "$build/logs/build.log" 2>&1; then
  echo "build failed, see $build/logs/build.log"
  exit 1
fi

runs=(
  "+test=workload"
  "+test=quarter"
  "+test=idle"
  "+test=spacing"
  "+test=readouts"
  "+test=cells"
  "+test=errors +seed=1"
  "+test=arithmetic"
  "+test=reset"
  "+test=reset +verilator+rand+reset+2 +seed=3"
  "+test=backpressure +seed=2"
  "+test=first_after_reset"
)

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/baffin_doa_tb" $plusargs +period_ns=8.5 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)$/\1/p' "$log")
  # The simulator's own closing report starts with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-48s %8s cycles %6.2f s\n' "$verdict" "$name" "${cycles:-?}" "$seconds"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

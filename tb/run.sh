#!/usr/bin/env bash
# Build the Condor-CE testbench with Verilator and run every plusargs set
#
# Usage: tb/run.sh [run name filter]
# Run from the project root. Output goes to build/tb/.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/tb
mkdir -p "$out/logs"

# Runs, one plusargs set each; the core_clk period is added last
runs=(
  "+test=workload +seed=1"
  "+test=cadence +seed=2"
  "+test=restart +seed=3"
  "+test=pilots +seed=4"
  "+test=resets +seed=5"
  "+test=resets +seed=6 +cfg_period_ns=20.9 +cfg_phase_ns=11.3"
  "+test=registers +seed=7 +cfg_period_ns=19.3 +cfg_phase_ns=5.1"
  "+test=commit +seed=8 +cfg_period_ns=20.7 +cfg_phase_ns=1.9"
  "+test=arith +seed=9"
  "+test=random +seed=10"
  "+test=random +seed=11 +cfg_period_ns=19.7 +cfg_phase_ns=7.7"
)
period_ns=8.0

# Sources: the shared package first, then the rest of the RTL
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(rtl/condor_ce_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/condor_ce_pkg.sv ] || sources+=("$file")
done
sources+=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/models/sg13g2_slgcp_1.sv
  model/condor_ce_model_pkg.sv
  tb/condor_ce_tb.sv
)

# Build
echo "build: verilator, ${#sources[@]} files, into $out/obj"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique +define+FUNCTIONAL --timescale 1ns/1ps \
    --top-module condor_ce_tb -Mdir "$out/obj" -o condor_ce_tb \
    "${sources[@]}" > "$out/logs/build.log" 2>&1; then
  tail -40 "$out/logs/build.log"
  echo "build: FAILED, see $out/logs/build.log"
  exit 1
fi
printf "build: done in %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Run
filter=${1:-}
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  [ -n "$filter" ] && [[ "$name" != *"$filter"* ]] && continue
  log="$out/logs/$(echo "$name" | tr ',=' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/condor_ce_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ "${verdict%% *}" != "BENCH" ] || [[ "$verdict" != "BENCH PASS" ]] \
      || grep -qE "%Error|Assertion failed" "$log"; then
    failed=$((failed + 1))
    printf "run %-60s %6.2f s  FAIL  %s\n" "$name" "$seconds" "${verdict:-no verdict (exit $status)}"
  else
    printf "run %-60s %6.2f s  PASS\n" "$name" "$seconds"
  fi
done
printf "runs: %.1f s in total, %d failed\n" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]

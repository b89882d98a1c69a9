#!/usr/bin/env bash
# Build the Condor-CE testbench with Verilator and run every plusargs set
#
# Usage: tb/run.sh [run name filter]
# Run from the project root. Output goes to build/tb/ unless TB_OUT names another folder.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${TB_OUT:-build/tb}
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
# TB_RTL names another RTL folder, such as a copy with a defect put in.
rtl=${TB_RTL:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=("$rtl/condor_ce_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/condor_ce_pkg.sv" ] || sources+=("$file")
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
# Assertions are enabled explicitly, because Verilator 5.032 and older leave them off by default.
# TB_VERILATOR_ARGS goes last, so it can add sources or name another top module.
verilator=${VERILATOR:-verilator}
version=$("$verilator" --version) || { echo "build: FAILED, no $verilator"; exit 1; }
threads=${THREADS:-4}
read -r -a extra_args <<< "${TB_VERILATOR_ARGS:-}"
echo "build: $version, ${#sources[@]} files from $rtl, into $out/obj"
[ "${#extra_args[@]}" -eq 0 ] || echo "build: extra arguments ${extra_args[*]}"
start=$(date +%s.%N)
if ! "$verilator" --binary --timing --assert -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique +define+FUNCTIONAL --timescale 1ns/1ps \
    --top-module condor_ce_tb -Mdir "$out/obj" -o condor_ce_tb \
    "${sources[@]}" "${extra_args[@]}" > "$out/logs/build.log" 2>&1; then
  tail -40 "$out/logs/build.log"
  echo "build: FAILED, see $out/logs/build.log"
  exit 1
fi
printf "build: done in %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Run
# TB_PLUSARGS is added to every run, ahead of the period.
filter=${1:-}
extra_plusargs=${TB_PLUSARGS:-}
[ -z "$extra_plusargs" ] || echo "runs: extra plusargs $extra_plusargs"
failed=0
count=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  [ -n "$filter" ] && [[ "$name" != *"$filter"* ]] && continue
  count=$((count + 1))
  log="$out/logs/$(echo "$name" | tr ',=' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/condor_ce_tb" $plusargs $extra_plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  errors=$(grep -cE "%Error|Assertion failed" "$log")
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$errors" -ne 0 ]; then
    failed=$((failed + 1))
    printf "run %-60s %6.2f s  FAIL  %s, %d error lines\n" "$name" "$seconds" \
      "${verdict:-no verdict}, exit $status" "$errors"
  else
    printf "run %-60s %6.2f s  PASS\n" "$name" "$seconds"
  fi
done
printf "runs: %d in %.1f s, %d failed\n" "$count" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"

# Fail a filter that matches no run
[ "$count" -gt 0 ] || { echo "runs: FAILED, no run matches '$filter'"; exit 1; }
[ "$failed" -eq 0 ]

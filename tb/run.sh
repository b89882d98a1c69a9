#!/usr/bin/env bash
# Build the Condor-CE testbench with Verilator and run every plusargs set
#
# Usage: tb/run.sh [run name filter]
# Run from the project root. Output goes to build/tb/ unless TB_OUT names another folder.
# TB_BENCH names the top of an [[extra_bench]] of the design file's sign-off configuration, whose files, runs
# and defines then replace the design file's bench. Its output goes to build/tb/TOP/.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
bench=${TB_BENCH:-}
out=${TB_OUT:-build/tb${bench:+/$bench}}
mkdir -p "$out/logs"

# Runs, sources and defines of the configuration's design file
# DESIGN_JSON names the 7.2 ns grade's file (design_7p2.json) in place of the 125 MHz grade's.
design_json=${DESIGN_JSON:-design.json}
[ -s "$design_json" ] || { echo "build: FAILED, no $design_json"; exit 1; }
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_json")
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
mapfile -t design_defines < <(python3 -c 'import json, sys; print("\n".join("+define+" + name for name in json.load(open(sys.argv[1])).get("defines", [])))' "$design_json")
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join("+define+" + name for name in json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$design_json")
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_json")
[ "${#runs[@]}" -gt 0 ] && [ "${#rtl_files[@]}" -gt 0 ] && [ -n "$period_ns" ] || { echo "build: FAILED, cannot read $design_json"; exit 1; }

# Files, runs and defines of an extra bench
# The configuration is the one whose design key names the design file, read with its includes. As in
# sign-off, the extra bench gets its own defines and not those of the design file's bench, and the RTL gets
# the design file's top-level defines with either bench.
top=condor_ce_tb
bench_files=(tb/condor_ce_tb.sv)
if [ -n "$bench" ]; then
  mapfile -t entry < <(python3 -c '
import glob, sys, tomllib

def load(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    benches = list(data.get("extra_bench", []))
    includes = data.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        benches += load(name)[1]
    return data, benches

design, top = sys.argv[1:]
for path in sorted(glob.glob("signoff/*.toml")):
    data, benches = load(path)
    if data.get("design") != design:
        continue
    for entry in benches:
        if entry.get("top") == top:
            print("config " + path)
            print("\n".join("file " + name for name in entry.get("files", [])))
            print("\n".join("run " + plusargs for plusargs in entry.get("plusargs", [])))
            print("\n".join("define +define+" + name for name in entry.get("defines", [])))
' "$design_json" "$bench")
  config=$(printf '%s\n' "${entry[@]}" | sed -n 's/^config //p' | head -1)
  [ -n "$config" ] || { echo "build: FAILED, no [[extra_bench]] with top $bench for $design_json"; exit 1; }
  top=$bench
  mapfile -t bench_files < <(printf '%s\n' "${entry[@]}" | sed -n 's/^file //p')
  mapfile -t runs < <(printf '%s\n' "${entry[@]}" | sed -n 's/^run //p')
  mapfile -t defines < <(printf '%s\n' "${entry[@]}" | sed -n 's/^define //p')
  [ "${#bench_files[@]}" -gt 0 ] && [ "${#runs[@]}" -gt 0 ] || { echo "build: FAILED, $bench in $config has no files or runs"; exit 1; }
  echo "build: bench $bench from $config"
fi

# Add the design's defines to the bench's, once each
merged=()
for define in "${defines[@]}" "${design_defines[@]}"; do
  [ -n "$define" ] && [[ " ${merged[*]} " != *" $define "* ]] && merged+=("$define")
done
defines=("${merged[@]}")
echo "build: $design_json, ${#runs[@]} runs, core_clk ${period_ns} ns${defines:+, ${defines[*]}}"

# Sources in the design file's order
# TB_RTL names another RTL folder, such as a copy with a defect put in.
rtl=${TB_RTL:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=()
for file in "${rtl_files[@]}"; do
  sources+=("$rtl/${file#rtl/}")
done
sources+=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/models/sg13g2_slgcp_1.sv
  model/condor_ce_model_pkg.sv
)
for file in "${bench_files[@]}"; do
  [ "$file" = model/condor_ce_model_pkg.sv ] || sources+=("$file")
done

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
    "${defines[@]}" --top-module "$top" -Mdir "$out/obj" -o "$top" \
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
  "$out/obj/$top" $plusargs $extra_plusargs +period_ns=$period_ns > "$log" 2>&1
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

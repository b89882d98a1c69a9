#!/usr/bin/env bash
# Condor-CE 7.2 ns grade mutants
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
start=$(date +%s)

fail() {
  echo "grade_mutants: FAIL $*"
  exit 1
}

# Check tools and inputs
design_json=design_7p2.json
work=${GRADE_MUTANTS_WORK:-build/condor_ce_7p2/grade_mutants}
limit=${GRADE_MUTANTS_TIMEOUT:-1200}
threads=${THREADS:-2}
verilator=${VERILATOR:-verilator}
for tool in "$verilator" python3 sed diff cmp timeout bc; do
  command -v "$tool" >/dev/null 2>&1 || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$design_json" ] || fail "missing design file $design_json"
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
run_count=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_json")
[ "${#rtl_files[@]}" -gt 0 ] && [ "${run_count:-0}" -gt 0 ] || fail "cannot read $design_json"
defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' "$design_json")
[[ " $defines " == *" CONDOR_CE_GRADE_7P2 "* ]] || fail "$design_json does not define CONDOR_CE_GRADE_7P2"
for file in "${rtl_files[@]}" tb/run.sh tb/condor_ce_tb.sv tb/condor_ce_directed_tb.sv tb/models/sg13g2_slgcp_1.sv \
    model/condor_ce_model_pkg.sv; do
  [ -s "$file" ] || fail "missing design file $file"
done
echo "grade_mutants: $design_json, ${#rtl_files[@]} RTL files, defines $defines, $run_count runs, $threads threads, work folder $work"

# Mutants of the input stage and of the stage-7 step and freeze
names=()
files=()
edits=()

mutant() {
  names+=("$1")
  files+=("$2")
  edits+=("$3")
}

mutant input_valid_stuck   rtl/condor_ce_input_stage.sv "s/beat_valid <= in_valid.*;/beat_valid <= 1'b0;/"
mutant input_index_bit     rtl/condor_ce_input_stage.sv "s/beat_index <= in_index;/beat_index <= in_index ^ 1'b1;/"
mutant input_gate_inverted rtl/condor_ce_input_stage.sv "s/\.enable *(in_valid)/.enable    (~in_valid)/"
mutant input_pilot_stuck   rtl/condor_ce_input_stage.sv "s/beat_pilot <= in_pilot;/beat_pilot <= 1'b0;/"
mutant step_gate_stage5    rtl/condor_ce_update.sv "/u_gate_step (/,/);/s/stage_valid\[6\]/stage_valid[5]/"
mutant freeze_s7_inverted  rtl/condor_ce_update.sv "s/freeze_s7 <= freeze_s6;/freeze_s7 <= ~freeze_s6;/"
mutant shift_from_s6       rtl/condor_ce_update.sv "s/rounded_s7 >>> g_late_step\.shift_s7\[STEP_CLASS\]/rounded_s7 >>> step[STEP_CLASS]/"

# Copy the RTL and apply every edit
# All copies are made before the first build, so an edit that no longer matches fails at once.
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/unmutated" || fail "cannot copy rtl to $work/unmutated"
for index in "${!names[@]}"; do
  name=${names[$index]}
  file=${files[$index]}
  copy=$work/$name/rtl/${file#rtl/}
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl" || fail "cannot copy rtl to $work/$name"
  sed -i -e "${edits[$index]}" "$copy" || fail "mutant $name did not apply"
  changed=$(diff "$file" "$copy" | grep -c '^>')
  [ "$changed" -eq 1 ] || fail "mutant $name did not apply"
  echo "grade_mutants: mutant $name, $file line $(diff "$file" "$copy" | head -1 | sed 's/c.*//'):$(diff "$file" "$copy" | grep '^>' | sed 's/^> */ /')"
done

# Build and run a bench on one RTL folder
# Sets verdict to pass, fail or broken, and killed_by to the runs that failed. The third argument names the
# top of the configuration's extra bench, or is empty for the locked testbench.
bench() {
  local folder=$1 log=$2 extra=$3 status expected
  DESIGN_JSON=$design_json TB_BENCH=$extra TB_RTL=$folder TB_OUT=$(dirname "$log")/tb${extra:+_$extra} THREADS=$threads \
    VERILATOR=$verilator timeout "$limit" tb/run.sh > "$log" 2>&1
  status=$?
  killed_by=$(awk '$1 == "run" && $5 == "FAIL" { printf "%s%s", separator, $2; separator = " " }' "$log")
  expected=$run_count
  [ -z "$extra" ] || expected=$(sed -n 's/^build: [^ ]*, \([0-9]*\) runs, .*/\1/p' "$log" | head -1)
  local summary
  summary=$(grep -E '^runs: [0-9]+ in .* s, [0-9]+ failed$' "$log" | tail -1)
  local ran failed
  ran=$(echo "$summary" | awk '{ print $2 }')
  failed=$(echo "$summary" | awk '{ print $(NF - 1) }')
  verdict=broken
  if [ "$status" -eq 124 ]; then
    reason="timed out after $limit s"
  elif ! grep -q '^build: done' "$log"; then
    reason="build failed, exit $status"
  elif [ -z "$summary" ] || [ -z "$expected" ] || [ "$ran" != "$expected" ]; then
    reason="no summary of ${expected:-the} runs, exit $status"
  elif [ "$status" -eq 0 ] && [ "$failed" -eq 0 ] && [ -z "$killed_by" ]; then
    verdict=pass
  elif [ "$status" -ne 0 ] && [ "$failed" -gt 0 ] && [ "$(echo "$killed_by" | wc -w)" -eq "$failed" ]; then
    verdict=fail
  else
    reason="exit $status with $failed failed runs and FAIL lines '$killed_by'"
  fi
}

# Benches that judge each copy: the locked testbench and the directed one
directed=condor_ce_directed_tb
labels=("locked testbench" "directed testbench")
tops=("" "$directed")
logs=(bench.log directed.log)

# Require the unmutated copy to pass
for bench_index in 0 1; do
  log=$work/unmutated/${logs[$bench_index]}
  echo "grade_mutants: unmutated copy, building and running the ${labels[$bench_index]}"
  bench "$work/unmutated" "$log" "${tops[$bench_index]}"
  [ "$verdict" = broken ] && fail "unmutated copy, ${labels[$bench_index]}: $reason, see $log"
  [ "$verdict" = pass ] || fail "unmutated copy fails runs $killed_by of the ${labels[$bench_index]}, see $log"
  echo "grade_mutants: unmutated copy passes every run of the ${labels[$bench_index]}, $(($(date +%s) - start)) s so far"
done

# Run every mutant and require a bench to fail
# Both benches run on every mutant, so that each one's kills are reported.
killed=0
survivors=()
for index in "${!names[@]}"; do
  name=${names[$index]}
  caught=0
  for bench_index in 0 1; do
    log=$work/$name/${logs[$bench_index]}
    echo "grade_mutants: mutant $name, building and running the ${labels[$bench_index]}"
    bench "$work/$name/rtl" "$log" "${tops[$bench_index]}"
    [ "$verdict" = broken ] && fail "mutant $name, ${labels[$bench_index]}: $reason, see $log"
    if [ "$verdict" = fail ]; then
      caught=1
      echo "grade_mutants: mutant $name killed by $(echo "$killed_by" | wc -w) runs of the ${labels[$bench_index]}: $killed_by"
    else
      echo "grade_mutants: mutant $name passes every run of the ${labels[$bench_index]}"
    fi
  done
  if [ "$caught" -eq 1 ]; then
    killed=$((killed + 1))
  else
    survivors+=("$name")
    echo "grade_mutants: mutant $name SURVIVED both benches"
  fi
  echo "grade_mutants: $(($(date +%s) - start)) s so far"
done

total=${#names[@]}
[ "${#survivors[@]}" -eq 0 ] || fail "$killed of $total killed, survived: ${survivors[*]}"
echo "grade_mutants: PASS $killed of $total killed"

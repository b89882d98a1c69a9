#!/usr/bin/env bash
# Condor-CE checks on every landing
set -u
cd "$(dirname "$0")/.."

# Run one check of a grade and count it
# Each grade writes its own count file, because the grades run side by side.
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $grade_name $name started"
  if "$@"; then
    echo "passed $name" >> "$counts"
    echo "ci: $grade_name $name passed in $((SECONDS - start)) s"
  else
    echo "failed $name" >> "$counts"
    echo "ci: $grade_name $name FAILED after $((SECONDS - start)) s"
  fi
}

# Sign-off of the sources, the bench, coverage and mutants
signoff_sources() {
  signoff run "$config" --only lock,design,bench,coverage,mutants --out "build/signoff_ci_$config_name" \
    | tee "build/signoff_ci_$config_name.log"
  grep -q '^SIGNOFF PARTIAL' "build/signoff_ci_$config_name.log" && ! grep -q '^FAIL' "build/signoff_ci_$config_name.log"
}

# Latency of the bench against the specification's table
latency_table() {
  python3 scripts/latency_table.py --config "$config_name" --report "build/signoff_ci_$config_name/report.json"
}

# Sign-off's early checks on the placed database
signoff_early() {
  signoff run "$config" --early "build/$config_name/placed.odb" | tee "build/signoff_early_$config_name.log"
  grep -q '^SIGNOFF PARTIAL' "build/signoff_early_$config_name.log" && ! grep -q '^FAIL' "build/signoff_early_$config_name.log"
}

# Run every check of one grade
run_grade() {
  grade=$1
  grade_name=${grade:-125mhz}
  config_name=condor_ce${grade:+_$grade}
  config=signoff/$config_name.toml
  counts=build/ci_counts_$grade_name
  : > "$counts"
  export GRADE=$grade BUILD=build/$config_name DESIGN_JSON=design${grade:+_$grade}.json
  check signoff-sources signoff_sources
  check latency-table latency_table
  check flow-through-placement make ci-flow
  check signoff-early signoff_early
  check floorplan-targets make check-floorplan
  check scan-shift make scan-shift-selftest scan-shift
  check four-state make four-state-selftest four-state
  check antenna-strict-selftest make antenna-strict-selftest
}

# Run both grades side by side
mkdir -p build
run_grade "" > build/ci_125mhz.log 2>&1 &
first=$!
run_grade 7p2 > build/ci_7p2.log 2>&1 &
second=$!
wait "$first" "$second"

# Report every lane
cat build/ci_125mhz.log build/ci_7p2.log | grep '^ci: '
passed=$(cat build/ci_counts_125mhz build/ci_counts_7p2 | grep -c '^passed ')
failed=$(cat build/ci_counts_125mhz build/ci_counts_7p2 | grep -c '^failed ')
for grade_name in 125mhz 7p2; do
  grep '^failed ' "build/ci_counts_$grade_name" | sed "s/^failed /ci: failed check $grade_name /"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 16 ]

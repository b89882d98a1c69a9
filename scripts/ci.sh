#!/usr/bin/env bash
# Condor-CE checks on every landing
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one check and count it
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED after $((SECONDS - start)) s"
  fi
}

# Sign-off of the sources, the bench, coverage and mutants
signoff_sources() {
  signoff run signoff/condor_ce.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci \
    | tee build/signoff_ci.log
  grep -q '^SIGNOFF PARTIAL' build/signoff_ci.log && ! grep -q '^FAIL' build/signoff_ci.log
}

# Sign-off's early checks on the placed database
signoff_early() {
  signoff run signoff/condor_ce.toml --early build/condor_ce/placed.odb | tee build/signoff_early.log
  grep -q '^SIGNOFF PARTIAL' build/signoff_early.log && ! grep -q '^FAIL' build/signoff_early.log
}

mkdir -p build
check signoff-sources signoff_sources
check flow-through-placement make ci-flow
check signoff-early signoff_early
check floorplan-targets make check-floorplan
check scan-shift make scan-shift-selftest scan-shift
check four-state make four-state-selftest four-state

for name in "${failures[@]}"; do
  echo "ci: failed check $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

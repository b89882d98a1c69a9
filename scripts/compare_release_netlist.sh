#!/usr/bin/env bash
# Condor-CE release netlist comparison
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
start=$(date +%s)

fail() {
  echo "compare_release_netlist: FAIL $*"
  exit 1
}

# Check tools and inputs
[ $# -eq 2 ] || fail "usage: $0 REVISION NETLIST"
revision=$1
netlist=$2
build=${BUILD:-build/condor_ce}
grade=${GRADE:-}
design_json=design${grade:+_$grade}.json
work=${COMPARE_WORK:-$build/compare_release}
yosys=${YOSYS:-yosys}
limit=${COMPARE_TIMEOUT:-900}
for tool in "$yosys" git python3 tar diff cmp timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -s "$netlist" ] || fail "missing netlist $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
# Messages name the netlist relative to the checkout, not the machine's absolute path
shown=$(realpath -m -s --relative-to="$PWD" "$netlist")
commit=$(git rev-parse --verify --quiet "$revision^{commit}") || fail "unknown revision $revision"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
tree=$work/tree
rm -rf "$tree"
mkdir -p "$tree"
echo "compare_release_netlist: $shown against $revision (${commit:0:12}), ${grade:+grade $grade, }work in $(realpath -m -s --relative-to="$PWD" "$work")"

# Export the revision's design, RTL and flow
git archive "$commit" "$design_json" rtl flow | tar -x -C "$tree" || fail "cannot export $revision"
for file in "$design_json" flow/synth.tcl flow/settings.tcl flow/abc.script ${grade:+flow/grade_$grade.tcl}; do
  [ -s "$tree/$file" ] || fail "$revision lacks $file"
done
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$tree/$design_json") ||
  fail "cannot read the file list of $revision's $design_json"
[ -n "$files" ] || fail "no RTL files listed in $revision's $design_json"
for file in $files; do
  [ -s "$tree/$file" ] || fail "$revision lacks RTL file $file"
done
defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' "$tree/$design_json") ||
  fail "cannot read the defines of $revision's $design_json"
echo "compare_release_netlist: exported $revision, $(wc -w <<< "$files") RTL files${defines:+, defines $defines}"

# Synthesize as the revision's make synth did
# The run is made from inside the exported tree with the revision's default BUILD for the grade, so that its own
# flow/settings.tcl, flow/abc.script and grade settings are read. The 125 MHz grade's reference predates GRADE and
# DESIGN_JSON, so both are dropped for it.
out=build/condor_ce${grade:+_$grade}
mkdir -p "$tree/$out/logs"
log=$tree/$out/logs/synth.log
echo "compare_release_netlist: synthesizing $revision with its own flow/synth.tcl"
if [ -n "$grade" ]; then
  (cd "$tree" && env GRADE="$grade" DESIGN_JSON="$design_json" BUILD=$out RTL_FILES="$files" RTL_DEFINES="$defines" \
    timeout "$limit" "$yosys" -c flow/synth.tcl > "$log" 2>&1)
else
  (cd "$tree" && env -u GRADE -u DESIGN_JSON BUILD=$out RTL_FILES="$files" RTL_DEFINES="$defines" \
    timeout "$limit" "$yosys" -c flow/synth.tcl > "$log" 2>&1)
fi
status=$?
[ $status -eq 124 ] && fail "synthesis of $revision timed out after $limit s, see $log"
if [ $status -ne 0 ] || ! grep -q '^Synthesis:' "$log" || [ ! -s "$tree/$out/synth.v" ]; then
  tail -20 "$log"
  fail "synthesis of $revision, exit $status, see $log"
fi
grep -m1 '^Synthesis:' "$log" | sed 's/^/compare_release_netlist:   /'
echo "compare_release_netlist: synthesis done in $(($(date +%s) - start)) s"

# Compare every byte
# The Yosys banner is compared too, so a netlist written by another Yosys build fails here.
release=$tree/$out/synth.v
echo "compare_release_netlist: $revision netlist $(wc -l < "$release") lines, $shown $(wc -l < "$netlist") lines"
if cmp -s "$release" "$netlist"; then
  echo "compare_release_netlist: PASS $shown is identical to $revision"
  exit 0
fi

# Show where they part
cmp "$release" "$netlist" 2>&1 | head -1 | sed 's/^/compare_release_netlist:   /'
diff "$release" "$netlist" > "$work/netlist.diff"
echo "compare_release_netlist: netlists differ in $(grep -c '^[<>]' "$work/netlist.diff") lines, first lines ($revision <, given >):"
head -8 "$work/netlist.diff" | sed 's/^/compare_release_netlist:   /'
fail "$shown differs from the netlist of $revision, see $(realpath -m -s --relative-to="$PWD" "$work")/netlist.diff"

#!/usr/bin/env bash
# Condor-CE RTL equivalence against a release
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
start=$(date +%s)

fail() {
  echo "equivalence: FAIL $*"
  exit 1
}

# Check tools and inputs
# EQUIVALENCE_RTL names another RTL folder for the working tree's side, such as a copy with a change put in.
# EQUIVALENCE_CUT ties register bits of that side to constants, as NAME[BIT]=VALUE separated by spaces, so that a
# change which a register bit turns on can be compared with the release while the bit is held off.
# EQUIVALENCE_RENAMES=0 leaves out the rules for the blocks renamed since release 1.3, for a later release's RTL.
[ $# -eq 1 ] || fail "usage: $0 REVISION"
revision=$1
build=${BUILD:-build/condor_ce}
grade=${GRADE:-}
design_json=${DESIGN_JSON:-design${grade:+_$grade}.json}
work=${EQUIVALENCE_WORK:-$build/equivalence}
rtl=${EQUIVALENCE_RTL:-rtl}
renames=${EQUIVALENCE_RENAMES:-1}
limit=${EQUIVALENCE_TIMEOUT:-900}
partition_limit=${EQUIVALENCE_PARTITION_TIMEOUT:-120}
depth=${EQUIVALENCE_DEPTH:-5}
threads=${THREADS:-2}
eqy=${EQY:-eqy}
yosys=${YOSYS:-yosys}
for tool in "$eqy" "$yosys" git tar python3 timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$design_json" ] || fail "missing design file $design_json"
[ -d "$rtl" ] || fail "missing RTL folder $rtl"
rtl=$(cd "$rtl" && pwd)
read -r -a cuts <<< "${EQUIVALENCE_CUT:-}"
for cut in "${cuts[@]}"; do
  [[ "$cut" =~ ^[A-Za-z_][A-Za-z0-9_.]*\[[0-9]+\]=[01]$ ]] || fail "unparsed cut $cut, expected NAME[BIT]=0 or 1"
done
commit=$(git rev-parse --verify --quiet "$revision^{commit}") || fail "unknown revision $revision"
case "$grade" in
  "") grade_name="125 MHz" ;;
  7p2) grade_name="7.2 ns" ;;
  *) fail "unknown grade $grade" ;;
esac

# Macros read as black boxes from the kit's SRAM Liberty, and the clock gate cell from the testbench's model
clock_gate=$root/tb/models/sg13g2_slgcp_1.sv
[ -s "$clock_gate" ] || fail "missing clock gate model $clock_gate"
mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design_json")
[ "${#macros[@]}" -gt 0 ] && [ -n "${macros[0]}" ] || fail "no macros listed in $design_json"
libraries=()
for macro in "${macros[@]}"; do
  libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
for file in "${libraries[@]}"; do
  [ -s "$file" ] || fail "missing Liberty $file"
done

mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
release=$work/release
rm -rf "$release" "$work/eqy" "$work/condor_ce.eqy" "$work/gold.json" "$work/gate.json" "$work/names.txt"
mkdir -p "$release"
echo "equivalence: grade $grade_name, $design_json with RTL from $rtl against $revision (${commit:0:12}), work in $work"

# Export the release's design file and RTL
git archive "$commit" "$design_json" rtl | tar -x -C "$release" || fail "cannot export $revision"
[ -s "$release/$design_json" ] || fail "$revision lacks $design_json"

# Read a design file's top, sources and defines
# Prints the top on the first line, the defines as -D options on the second and the sources after them.
read_design() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join("-D " + name for name in design.get("defines", [])))
print("\n".join(design["files"]))
' "$1"
}

mapfile -t gold < <(read_design "$release/$design_json")
mapfile -t gate < <(read_design "$design_json")
[ "${#gold[@]}" -gt 2 ] || fail "no RTL files listed in $revision's $design_json"
[ "${#gate[@]}" -gt 2 ] || fail "no RTL files listed in $design_json"
top=${gate[0]}
[ "${gold[0]}" = "$top" ] || fail "top ${gold[0]} of $revision differs from $top"
gold_files=()
for file in "${gold[@]:2}"; do
  [ -s "$release/$file" ] || fail "$revision lacks RTL file $file"
  gold_files+=("$release/$file")
done
gate_files=()
for file in "${gate[@]:2}"; do
  [ -s "$rtl/${file#rtl/}" ] || fail "missing RTL file $rtl/${file#rtl/}"
  gate_files+=("$rtl/${file#rtl/}")
done
echo "equivalence: gold $revision, ${#gold_files[@]} RTL files${gold[1]:+, ${gold[1]}}"
echo "equivalence: gate working tree, ${#gate_files[@]} RTL files${gate[1]:+, ${gate[1]}}"
[ "${#cuts[@]}" -eq 0 ] || echo "equivalence: gate cut ${cuts[*]}"

# Write the eqy configuration
# Both sides are read as flow/synth.tcl reads them and flattened. Each macro is then turned into ports named
# after its pins, so that what drives each pin, a tie included, is compared as a partition output and what each
# pin drives enters as an input shared by both sides. Every clock, a gated one included, becomes a sampled
# signal, so a flop loads only on a rising edge of its own clock. Every flop starts at 0 on both sides, because
# eqy's sat strategy counts an undefined gold value as a match and would otherwise pass any register. Buffers
# on the outputs put ties and feedthroughs into partitions of their own.
read_side() {
  local side=$1 defines=$2
  shift 2
  for file in "${libraries[@]}"; do
    echo "read_liberty -lib $file"
  done
  echo "read_slang -D SYNTHESIS $defines --top $top $* $clock_gate"
  echo "setattr -unset init"
  echo "hierarchy -check -top $top -purge_lib"
  echo "proc"
  echo "flatten"
  cut_registers "$side"
  echo "expose -evert ${macros[*]/#/t:}"
  echo "hierarchy -top $top -purge_lib"
  echo "opt_clean"
  echo "clk2fflogic"
  echo "setundef -zero -init"
  echo "insbuf o:*"
  echo "setattr -set keep 1 t:\$_BUF_"
  echo "write_json $work/$side.json"
}

# Tie each cut register bit to its constant, then fold on both sides
# The bit's wire must be the output of a register. Both sides are folded alike so that a net of the release that
# the folding ties or drops is tied or dropped on the gate side too. opt_dff folds one register of a chain per
# pass, so the passes run eight times, and a register left over from a longer chain fails the name check.
# opt_dff must not take a mux on the cut bit into a register as a reset or enable before the bit is folded,
# because the net after the mux would then lose its driver, and opt_merge is left out so that the nets of one
# side are not merged where the other's are not.
cut_registers() {
  [ "${#cuts[@]}" -gt 0 ] || return 0
  local cut name wire
  [ "$1" = gold ] || for cut in "${cuts[@]}"; do
    name=${cut%=*}
    wire=${name%[*}
    echo "select -assert-count 1 w:$wire"
    echo "select -assert-min 1 w:$wire %ci1:+[Q] t:\$*dff* %i"
    echo "connect -set $name 1'b${cut#*=} $top"
  done
  for _ in {1..8}; do
    echo "opt_expr -keepdc"
    echo "opt_dff -nodffe -nosdff"
    echo "opt_clean"
  done
}

# Generate blocks of the merged top and update
# The 7.2 ns grade's input stage, step copy and late shift, and the 125 MHz grade's early shift, sit one level
# deeper than in release 1.3's separate files.
renamed_blocks() {
  cat <<'EOF'

[match condor_ce]
gate-match /g_input_stage\.(u_input_stage\..*)/ \1
gate-match /u_update\.g_late_step\.(.*)/ u_update.\1
gate-match /(u_update\.g_term\[\d+\]\.g_part\[\d+\])\.g_late_shift\.(.*)/ \1.\2
gate-match /(u_update\.g_term\[\d+\]\.g_part\[\d+\])\.g_early_shift\.(.*)/ \1.\2
EOF

  # Without the input stage the merged top names the west ports again as beat_*.
  [ -n "$grade" ] || echo 'gate-match /beat_(.*)/ in_\1'
}

# eqy's own buffers chain the names of one net in name order, which differs where blocks were renamed, so
# they are off and scripts/equivalence_names.py checks that the pairs map nets one to one.
config=$work/condor_ce.eqy
{
  echo "[options]"
  echo "insbuf off"
  echo
  echo "[gold]"
  read_side gold "${gold[1]}" "${gold_files[@]}"
  echo
  echo "[gate]"
  read_side gate "${gate[1]}" "${gate_files[@]}"
  [ "$renames" = 0 ] || renamed_blocks
  cat <<EOF

# One partition per matched net rather than per bit
[collect $top]
join *

[strategy sat]
use sat
depth $depth
timeout $partition_limit
EOF
} > "$config"

# Run eqy
log=$work/eqy.log
echo "equivalence: running eqy with $threads jobs, depth $depth, $partition_limit s per partition, $limit s in all"
timeout "$limit" "$eqy" -f -j "$threads" -d "$work/eqy" "$config" > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
[ "$status" -eq 124 ] && fail "eqy timed out after $limit s, see $log"
grep -E 'ERROR' "$log" | head -5 | sed 's/^/equivalence:   /'
[ -s "$work/eqy/matched.ids" ] || fail "eqy stopped before matching names, exit $status, see $log"

# Check the pairs of names
# Every name of either side must be matched, so that no state of one design hides inside a partition of the
# other, and the pairs must map nets one to one.
names=$work/names.txt
python3 scripts/equivalence_names.py "$work/eqy" "$top" "$work/gold.json" "$work/gate.json" \
  ${cuts[0]:+--tied} > "$names" || fail "cannot check the names in $work/eqy"
read -r _ _ gold_names _ gate_names _ matched_gold matched_gate < <(grep '^names ' "$names")
unmatched=$(grep -c '^unmatched ' "$names")
aliases=$(grep -c '^alias ' "$names")
echo "equivalence: names gold $gold_names, gate $gate_names, matched $matched_gold and $matched_gate," \
  "unmatched $unmatched, pairs on other nets $aliases"
sed -n 's/^rule \([0-9]*\) \[[^]]*\] \(.*\)/equivalence:   \1 names by \2/p' "$names"
tied=$(grep -c '^tied ' "$names")
[ "${#cuts[@]}" -eq 0 ] || echo "equivalence: gate names or bits passed as tied by the cut $tied"
sed -n 's/^tied gate /equivalence:   tied /p' "$names"

# Show the names that fail, at most 20
name_failures() {
  grep -E '^(unmatched|alias) ' "$names" | head -20 | sed 's/^/equivalence: FAIL /'
  [ $((unmatched + aliases)) -le 20 ] ||
    echo "equivalence: FAIL and $((unmatched + aliases - 20)) more names, see $names"
}

if [ ! -s "$work/eqy/strategies.mk" ]; then
  name_failures
  fail "eqy stopped before the proofs, exit $status, see $log"
fi

# Collect the verdict of every partition
proven=0
not_equivalent=0
unknown=0
timed_out=0
errors=0
missing=0
failures=()
while read -r _ partition _; do
  result=$work/eqy/strategies/$partition/sat
  verdict=$(awk '{ print $1; exit }' "$result/status" 2>/dev/null)
  case "$verdict" in
    PASS) proven=$((proven + 1)); continue ;;
    FAIL) not_equivalent=$((not_equivalent + 1)); reason="not equivalent" ;;
    UNKNOWN)
      if grep -q 'Interrupted SAT solver: TIMEOUT!' "$result/run.log" 2>/dev/null; then
        timed_out=$((timed_out + 1)); reason="timed out after $partition_limit s"
      else
        unknown=$((unknown + 1)); reason="undecided at depth $depth"
      fi ;;
    ERROR) errors=$((errors + 1)); reason="eqy error" ;;
    *) missing=$((missing + 1)); reason="no result" ;;
  esac
  failures+=("partition $partition $reason")
done < "$work/eqy/partition.list"
partitions=$(grep -c . "$work/eqy/partition.list")
echo "equivalence: partitions $partitions, proven $proven, not equivalent $not_equivalent, undecided $unknown," \
  "timed out $timed_out, errors $errors, no result $missing"
eqy_verdict=$(grep -oE 'DONE \([A-Z]+, rc=[0-9]+\)' "$log" | tail -1)
echo "equivalence: eqy ${eqy_verdict:-gave no verdict}, exit $status, $seconds s"

# Judge
for failure in "${failures[@]}"; do
  echo "equivalence: FAIL $failure"
done
name_failures
[ "${#failures[@]}" -eq 0 ] && [ "$unmatched" -eq 0 ] && [ "$aliases" -eq 0 ] && [ "$status" -eq 0 ] &&
  [ "$partitions" -gt 0 ] &&
  [ "$proven" -eq "$partitions" ] && [ "$eqy_verdict" = "DONE (PASS, rc=0)" ] ||
  fail "grade $grade_name, $((partitions - proven)) of $partitions partitions not proven, $unmatched unmatched names," \
    "$aliases pairs on other nets, eqy exit $status, see $log and $work/eqy/strategies"
echo "equivalence: PASS grade $grade_name, $proven of $partitions partitions proven equivalent to $revision, $seconds s"

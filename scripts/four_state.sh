#!/usr/bin/env bash
# Condor-CE four-state simulation
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
start=$(date +%s)

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

step_done() {
  echo "four_state: $1 done, $(($(date +%s) - start)) s so far"
}

# Show the compiler's messages without the kit models' specify warnings
compiler_messages() {
  grep -vE "sg13g2_stdcell\.v:[0-9]+: (sorry: ifnone|warning: Timing checks)" "$1" | head -"${2:-20}"
}

# Check tools and inputs
# FOUR_STATE_SOURCE is rtl, synth, or auto for the RTL unless Icarus cannot compile it.
build=${BUILD:-build/condor_ce}
work=${FOUR_STATE_WORK:-$build/four_state}
source_choice=${FOUR_STATE_SOURCE:-auto}
[[ "$source_choice" =~ ^(auto|rtl|synth)$ ]] || fail "FOUR_STATE_SOURCE must be auto, rtl or synth"
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
kit_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
testbench=tests/four_state/condor_ce_four_state_tb.sv
flop_wrappers=tests/four_state/condor_ce_flop_delay.v
design_json=${DESIGN_JSON:-design.json}
[ -s "$design_json" ] || fail "missing input $design_json"
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files in $design_json"
mapfile -t defines < <(python3 -c 'import json, sys; sys.stdout.write("".join("-D" + name + "\n" for name in json.load(open(sys.argv[1])).get("defines", [])))' "$design_json")
for file in "${rtl_files[@]}" "${kit_models[@]}" "$testbench" "$flop_wrappers"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$work"
iverilog -V 2>&1 | head -1 | sed 's/^/four_state: /'

# Compile the RTL
source_name=""
if [ "$source_choice" != synth ]; then
  echo "four_state: compiling ${#rtl_files[@]} RTL files of $design_json with iverilog -g2012 ${defines[*]}"
  if timeout 600 iverilog -g2012 "${defines[@]}" -o "$work/rtl.vvp" -s condor_ce_four_state_tb \
      "${rtl_files[@]}" "${kit_models[@]}" "$testbench" > "$work/compile_rtl.log" 2>&1; then
    compiler_messages "$work/compile_rtl.log" | sed 's/^/four_state:   /'
    source_name="the RTL"
    image=$work/rtl.vvp
  else
    echo "four_state: Icarus cannot compile the RTL:"
    compiler_messages "$work/compile_rtl.log" 40 | sed 's/^/four_state:   /'
    [ "$source_choice" = rtl ] && fail "RTL compile, see $work/compile_rtl.log"
    echo "four_state: using the synthesized netlist instead"
  fi
  step_done "RTL compile"
fi

# Compile the synthesized netlist with the kit's cell models
if [ -z "$source_name" ]; then
  netlist=${FOUR_STATE_NETLIST:-$build/synth.v}
  [ -s "$netlist" ] || fail "missing netlist $netlist"
  copy=$work/condor_ce_four_state.v

  # Wrap every flop in its delayed twin
  sed -e 's/^\( *\)sg13g2_\(s\{0,1\}df[a-z0-9_]*\) /\1four_state_\2 /' "$netlist" > "$copy" \
    || fail "netlist copy of $netlist"
  wrapped=$(grep -cE '^ *four_state_' "$copy")
  [ "$wrapped" -gt 0 ] || fail "no flops found in $netlist"
  unwrapped=$(comm -23 <(grep -oE '^ *four_state_[a-z0-9_]+' "$copy" | tr -d ' ' | sort -u) \
    <(grep -oE '^module four_state_[a-z0-9_]+' "$flop_wrappers" | awk '{ print $2 }' | sort -u))
  [ -z "$unwrapped" ] || fail "no delayed wrapper for $(echo $unwrapped)"
  echo "four_state: netlist $netlist, $wrapped flops wrapped with a clock-to-Q delay"

  # Apply a sed expression to the netlist, for the self-test
  netlist_edit=${FOUR_STATE_NETLIST_EDIT:-}
  if [ -n "$netlist_edit" ]; then
    sed -e "$netlist_edit" "$copy" > "$copy.edited" || fail "netlist edit '$netlist_edit'"
    cmp -s "$copy" "$copy.edited" && fail "netlist edit '$netlist_edit' changed nothing"
    echo "four_state: netlist edited with '$netlist_edit':"
    diff "$copy" "$copy.edited" | head -6
    mv "$copy.edited" "$copy"
  fi

  echo "four_state: compiling the netlist with iverilog -g2012"
  if ! timeout 1200 iverilog -g2012 "${defines[@]}" -o "$work/synth.vvp" -s condor_ce_four_state_tb \
      rtl/condor_ce_pkg.sv "$copy" "$flop_wrappers" "${kit_models[@]}" "$testbench" \
      > "$work/compile_synth.log" 2>&1; then
    compiler_messages "$work/compile_synth.log" 40
    fail "netlist compile, see $work/compile_synth.log"
  fi
  source_name="the synthesized netlist"
  image=$work/synth.vvp
  step_done "netlist compile"
fi

# Simulate
# FOUR_STATE_PLUSARGS passes plusargs to the testbench, for the self-test.
read -r -a plusargs <<< "${FOUR_STATE_PLUSARGS:-}"
echo "four_state: simulating $source_name ${plusargs[*]}"
timeout 1800 vvp -n "$image" "${plusargs[@]}" > "$work/simulation.log" 2>&1
status=$?
grep '^four_state:' "$work/simulation.log"
verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$work/simulation.log" | tail -1)
step_done "simulation"
[ "$status" -eq 0 ] || fail "simulation exit $status, see $work/simulation.log"
[ "$verdict" = "FOUR STATE PASS" ] || fail "${verdict:-no verdict} on $source_name, see $work/simulation.log"
echo "four_state: PASS on $source_name"

#!/usr/bin/env bash
# Condor-CE scan shift simulation
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
start=$(date +%s)

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

step_done() {
  echo "scan_shift: $1 done, $(($(date +%s) - start)) s so far"
}

# Check tools and inputs
# The first argument names the database, the placed one by default.
build=${BUILD:-build/condor_ce}
database=${1:-$build/placed.odb}
report=${SCAN_REPORT:-$build/reports/scan_chains.rpt}
work=${SCAN_WORK:-$build/scan_shift}
threads=${THREADS:-4}
for tool in openroad yosys verilator sha256sum timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
clock_gate_model=tb/models/sg13g2_slgcp_1.sv
testbench=tests/scan/condor_ce_scan_tb.sv
macro_models=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$database" "$report" "$liberty" "$clock_gate_model" "$testbench" "${macro_models[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$work"
echo "scan_shift: database $database, report $report, work folder $work"
[ -z "${USED_SPARES:-}" ] || echo "scan_shift: used spares from $USED_SPARES, on no chain"

# Read the chain lengths from the stitch report
mapfile -t chains < <(awk '$1 == "chain" && $3 == "clock" && $5 == "length" { print $2, $4, $6 }' "$report")
[ "${#chains[@]}" -eq 8 ] || fail "expected 8 chains in $report, found ${#chains[@]}"
plusargs=()
chain_total=0
for line in "${chains[@]}"; do
  read -r chain clock length <<< "$line"
  expected_clock=core_clk
  [ "$chain" = 7 ] && expected_clock=cfg_clk
  [[ "$chain" =~ ^[0-7]$ && "$length" =~ ^[0-9]+$ ]] || fail "unparsed report line: $line"
  [ "$clock" = "$expected_clock" ] || fail "chain $chain is on $clock, expected $expected_clock"
  plusargs+=("+length$chain=$length")
  chain_total=$((chain_total + length))
  echo "scan_shift: chain $chain on $clock, length $length"
done

# Write the netlist without physical-only cells
netlist=$work/condor_ce_scan.v
SCAN_DATABASE=$database SCAN_NETLIST=$netlist timeout 600 \
  openroad -exit -no_init -threads "$threads" tests/scan/write_netlist.tcl > "$work/write_netlist.log" 2>&1
status=$?
grep '^Scan netlist:' "$work/write_netlist.log"
[ "$status" -eq 0 ] && [ -s "$netlist" ] || { tail -20 "$work/write_netlist.log"; fail "netlist export, exit $status"; }
netlist_flops=$(sed -n 's/^Scan netlist: [0-9]* instances, \([0-9]*\) scan flops.*/\1/p' "$work/write_netlist.log")
[ -n "$netlist_flops" ] || fail "no scan flop count in $work/write_netlist.log"
[ "$netlist_flops" -eq "$chain_total" ] \
  || fail "the report's chains hold $chain_total flops, the netlist has $netlist_flops scan flops"
step_done "netlist export"

# Apply a sed expression to the netlist, for the self-test
netlist_edit=${SCAN_NETLIST_EDIT:-}
if [ -n "$netlist_edit" ]; then
  sed -e "$netlist_edit" "$netlist" > "$netlist.edited" || fail "netlist edit '$netlist_edit'"
  cmp -s "$netlist" "$netlist.edited" && fail "netlist edit '$netlist_edit' changed nothing"
  echo "scan_shift: netlist edited with '$netlist_edit':"
  diff "$netlist" "$netlist.edited" | head -6
  mv "$netlist.edited" "$netlist"
fi

# Build cell models from Liberty
# read_liberty leaves out the integrated clock gate, which has no plain function, so it has a model of its own.
cell_models=$work/sg13g2_liberty_models.v
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cell_models" \
  > "$work/cell_models.log" 2>&1 || { tail -20 "$work/cell_models.log"; fail "cell models from $liberty"; }
missing=$(comm -23 \
  <(grep -oE '^ *sg13g2_[a-z0-9_]+ ' "$netlist" | tr -d ' ' | sort -u) \
  <({ grep -oE '^module [a-z0-9_]+' "$cell_models" "$clock_gate_model" | awk '{ print $2 }'; } | sort -u))
[ -z "$missing" ] || fail "no model for cells: $(echo $missing)"
step_done "cell models"

# Build the simulation unless its sources, flags and Verilator are unchanged
# Assertions are enabled explicitly, because Verilator 5.032 and older leave them off by default.
sources=("$cell_models" "$clock_gate_model" "${macro_models[@]}" "$netlist" "$testbench")
flags=(--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps)
binary=$work/obj/condor_ce_scan_tb
sha256sum "${sources[@]}" > "$work/build.stamp.new"
echo "${flags[*]}" >> "$work/build.stamp.new"
verilator --version >> "$work/build.stamp.new"
if [ -x "$binary" ] && cmp -s "$work/build.stamp.new" "$work/build.stamp"; then
  echo "scan_shift: simulation build is up to date"
else
  rm -f "$work/build.stamp"
  echo "scan_shift: building with verilator on $threads threads"
  if ! timeout 1200 verilator "${flags[@]}" -j "$threads" --build-jobs "$threads" \
      --top-module condor_ce_scan_tb -Mdir "$work/obj" -o condor_ce_scan_tb \
      "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -30 "$work/build.log"
    fail "verilator build, see $work/build.log"
  fi
  cp "$work/build.stamp.new" "$work/build.stamp"
fi
step_done "simulation build"

# Shift every chain
timeout 300 "$binary" "${plusargs[@]}" > "$work/simulation.log" 2>&1
status=$?
grep '^scan:' "$work/simulation.log"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/simulation.log" | tail -1)
step_done "simulation"
[ "$status" -eq 0 ] || fail "simulation exit $status, see $work/simulation.log"
[ "$verdict" = "SCAN PASS" ] || fail "${verdict:-no verdict} in $work/simulation.log"
echo "scan_shift: PASS, all 8 chains shift exactly their length ($chain_total flops)"

#!/usr/bin/env bash
# Condor-CE SRAM port check from an all-ones start
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
start=$(date +%s)

fail() {
  echo "start_state: FAIL $*"
  exit 1
}

step_done() {
  echo "start_state: $1 done, $(($(date +%s) - start)) s so far"
}

# Check tools and inputs
# START_STATE_RTL names another RTL folder to check, such as an older revision's.
build=${BUILD:-build/condor_ce}
work=${START_STATE_WORK:-$build/start_state}
rtl=${START_STATE_RTL:-rtl}
verilator=${VERILATOR:-verilator}
for tool in "$verilator" make sed grep cmp bc; do
  command -v "$tool" >/dev/null 2>&1 || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$rtl/condor_ce_pkg.sv" tb/run.sh; do
  [ -s "$file" ] || fail "missing input $file"
done
rm -rf "$work"
mkdir -p "$work"

# Write the probe above the testbench
# It prints flops of each kind before the first clock edge: the pipeline reset
# synchronizer, valid bits with an asynchronous reset, and a write address
# without one.
probe=$work/start_state_probe.sv
cat > "$probe" <<'EOF'
module start_state_probe;
  condor_ce_tb tb ();

  initial begin
    #0.1;
    $display("start_state: probe pipe_rst_n=%b stage_valid=%b coef_write_enable=%b coef_write_address=%b decision_write_enable=%b",
             tb.dut.u_resets.pipe_hold_n, tb.dut.u_aligner.stage_valid,
             tb.dut.u_coef_store.g_bank[0].write_enable_s9, tb.dut.u_coef_store.g_bank[0].write_address_s9,
             tb.dut.u_decision_store.write_enable_s9);
  end
endmodule
EOF

# Build and run the restart test with every flop and variable at 1
# tb/run.sh builds the bench from one RTL folder with the probe as the top module. A value of 1 for rand-reset
# sets every bit of state that has no initializer.
run_all_ones() {
  local name=$1 folder=$2
  echo "start_state: building the $name testbench from $folder with tb/run.sh, running test=restart from all ones"
  TB_OUT=$work/$name TB_RTL=$folder VERILATOR=$verilator \
    TB_VERILATOR_ARGS="$probe --top-module start_state_probe" \
    TB_PLUSARGS="+verilator+rand+reset+1 +verilator+error+limit+1000" \
    tb/run.sh restart > "$work/$name.run.log" 2>&1
  run_status=$?
  sed 's/^/start_state:   /' "$work/$name.run.log"
  log=$work/$name/logs/test_restart_seed_3.log
  [ -s "$log" ] || fail "$name: no run log $log"
  local probe_line
  probe_line=$(grep -m1 '^start_state: probe' "$log") || fail "$name: no probe line in $log"
  echo "start_state:   ${probe_line#start_state: }"
  [[ "$probe_line" =~ ^start_state:\ probe(\ [a-z_]+=1+)+$ ]] || fail "$name: the flops did not start at 1"
  step_done "$name"
}

# Check the real design
run_all_ones design "$rtl"
if grep -qE 'Assertion failed|%Error' "$log"; then
  grep -m4 -E 'Assertion failed|%Error' "$log" | sed 's/^/start_state:   /'
  fail "the port assertion fired on the all-ones start of the real design"
fi
[ "$run_status" -eq 0 ] || fail "design: tb/run.sh exited with $run_status, see $work/design.run.log"
grep -q '^BENCH PASS' "$log" || fail "design: no BENCH PASS, see $log"
echo "start_state:   design: no assertion, BENCH PASS"

# Disable the squash in a copy of the RTL
# Aborted subbands then reach the write stage, and a restart soon after beat 0
# reads words in the cycles that the aborted symbol writes them, first at the
# restart eight cycles after beat 0.
broken=$work/no_squash_rtl
mkdir -p "$broken"
cp "$rtl"/*.sv "$broken"/
sed -i -e 's/stage_valid\[1\] <= stage_valid\[0\] & ~squash;/stage_valid[1] <= stage_valid[0];/' \
  -e 's/stage_valid\[8:2\] <= stage_valid\[7:1\] & ~({7{squash}} & running_stage\[7:1\]);/stage_valid[8:2] <= stage_valid[7:1];/' \
  "$broken/condor_ce_aligner.sv"
sed -i 's/init_busy | (stage_valid\[8\] & ~squash_s8);/init_busy | stage_valid[8];/' \
  "$broken/condor_ce_coef_store.sv" "$broken/condor_ce_decision_store.sv"
for file in condor_ce_aligner.sv condor_ce_coef_store.sv condor_ce_decision_store.sv; do
  ! cmp -s "$rtl/$file" "$broken/$file" || fail "the squash patch did not apply to $file"
done
echo "start_state: squash removed from the aligner and both stores in $broken"

# Check that both stores fire in the broken copy
run_all_ones no_squash "$broken"
[ "$run_status" -ne 0 ] || fail "no_squash: tb/run.sh passed the restart test without the squash"
for store in u_coef_store u_decision_store; do
  grep -m1 "Assertion failed in .*\.$store[.:].*port A and port B address word" "$log" | \
    sed 's/^/start_state:   /' | grep . || \
    fail "the port assertion of $store did not fire with the squash removed, see $log"
  echo "start_state:   no_squash: $(grep -c "Assertion failed in .*\.$store[.:]" "$log") messages from $store"
done
echo "start_state:   no_squash: $(grep -c 'Assertion failed' "$log") assertion messages"
echo "start_state: PASS silent from an all-ones start, fires on a restart without the squash"

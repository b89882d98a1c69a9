#!/usr/bin/env bash
# Condor-CE own check against its pending rows
#
# Usage: scripts/pending_items.sh CHECK CONFIG LOG
# LOG holds the check's lines "PREFIX FAIL ITEM: ..." and its verdict "PREFIX PASS" or "PREFIX FAIL (N items)".
# A failed item passes only while signoff/pending has a row CONFIG.CHECK.ITEM, and a row whose item passed fails.
set -u

fail() {
  echo "pending_items: FAIL $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/pending_items.sh CHECK CONFIG LOG"
check=$1
config=$2
log=$3
pending=${PENDING:-signoff/pending}
[ -s "$log" ] || fail "no log $log of $check"

# Read the check's verdict
passed=0
if grep -qE '^[A-Za-z ]+: PASS$' "$log"; then
  passed=1
elif ! grep -qE '^[A-Za-z ]+: FAIL \([0-9]+ items?\)$' "$log"; then
  fail "no verdict of $check in $log"
fi
mapfile -t failed < <(sed -nE 's/^[A-Za-z ]+: FAIL ([a-z_]+): .*/\1/p' "$log" | sort -u)
[ "$passed" -eq 1 ] || [ "${#failed[@]}" -gt 0 ] || fail "$check failed in $log without a failed item"

# Match each failed item with a row, and each row with a failed item
mapfile -t rows < <([ -f "$pending" ] && sed -nE "s/^${config}\.${check}\.([a-z_]+)[[:space:]].*/\1/p" "$pending" | sort -u)
open=0
for item in "${failed[@]}"; do
  if printf '%s\n' "${rows[@]}" | grep -qx "$item"; then
    echo "pending_items: $config $check $item failed and is pending: $(grep -E "^${config}\.${check}\.${item}[[:space:]]" "$pending" | sed -E 's/^[^[:space:]]+[[:space:]]+//')"
  else
    echo "pending_items: $config $check $item failed and is not pending"
    open=$((open + 1))
  fi
done
for item in "${rows[@]}"; do
  [ -n "$item" ] || continue
  if ! printf '%s\n' "${failed[@]}" | grep -qx "$item"; then
    echo "pending_items: $config $check $item is pending but did not fail; remove its row"
    open=$((open + 1))
  fi
done
[ "$open" -eq 0 ] || fail "$open items of $check in $config are neither passed nor pending"
echo "pending_items: PASS $config $check, ${#failed[@]} items pending"

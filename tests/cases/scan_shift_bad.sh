#!/usr/bin/env bash
# Scan shift check on a broken chain

set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${SCAN_NETLIST:-build/signoff/cr_slice/layout/final.v}
report=${SCAN_REPORT:-build/cr_slice/reports/scan_chains.rpt}
work=build/scan_shift/cr_slice_bad
chain=3

# Make the bad copy
mkdir -p "$work"
python3 tests/cases/scan_shift_bad.py --chain $chain "$netlist" "$report" "$work/final.v" || exit 1

# The check must fail on that chain alone
SCAN_NETLIST=$work/final.v SCAN_REPORT=$report SCAN_WORK=$work/run \
    scripts/scan_shift.sh cr_slice > "$work/check.log" 2>&1
status=$?
grep -E '^scan_shift: cr_slice chain [0-9]+ .*FAIL$' "$work/check.log"
tail -n 1 "$work/check.log"
chains=$(grep -E '^chains ' "$report" | cut -d' ' -f2)
if [[ $status -ne 0 ]] \
    && grep -qE "^scan_shift: cr_slice chain $chain .*FAIL$" "$work/check.log" \
    && tail -n 1 "$work/check.log" | grep -qx "scan_shift: cr_slice $((chains - 1)) chains passed, 1 failed"; then
    echo "scan_shift_bad: 1 passed, 0 failed"
else
    echo "scan_shift_bad: the check did not reject the broken chain $chain (exit $status), see $work/check.log"
    echo "scan_shift_bad: 0 passed, 1 failed"
    exit 1
fi

#!/usr/bin/env bash
# Block-valid check on a top without the wrap register of the valid
# Run from the repository root: bash tests/cases/valid_check_bad.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${VALID_CHECK_WORK:-build/valid_check/bad}
rm -rf "$work"
mkdir -p "$work/rtl"

# Feed copy 0 the valid of copy 7 in the same cycle, so its est_valid no longer lags copy 1
cp rtl/*.sv "$work/rtl/"
sed -i 's/assign west_valid = {east_valid\[COPIES-2:0\], wrap_valid};/assign west_valid = {east_valid[COPIES-2:0], east_valid[COPIES-1]};/' \
    "$work/rtl/cr_top.sv"
if cmp -s rtl/cr_top.sv "$work/rtl/cr_top.sv"; then
    echo "valid_check_bad: FAIL, the west_valid line of rtl/cr_top.sv was not found"
    exit 1
fi

# The check must stop the clean run at the first valid word after reset
echo "valid_check_bad: playing the clean case on the changed top"
TESTS="+test=clean" bash tb/valid_check.sh "$work/run" "$work/rtl" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -eq 0 ]; then
    echo "valid_check_bad: FAIL, the check passed"
    exit 1
fi
if ! grep -q "VALID CHECK FAIL" "$work/run/test=clean.log"; then
    echo "valid_check_bad: FAIL, the run failed for another reason than the check"
    exit 1
fi
echo "valid_check_bad: PASS, the check failed (status $status)"

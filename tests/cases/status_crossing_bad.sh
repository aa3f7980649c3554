#!/usr/bin/env bash
# Status crossing bench on a capture gate that opens in reset
# Run from the repository root: bash tests/cases/status_crossing_bad.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${STATUS_CROSSING_WORK:-build/status_crossing/bad}
rm -rf "$work"
mkdir -p "$work/rtl"

# Drop the reset and the arming from the gate's enable, so a reset that clears the
# acknowledge opens the gate
cp rtl/*.sv "$work/rtl/"
sed -i 's/\.enable(request_synchronized && !acknowledge && armed && rst_n),/.enable(request_synchronized \&\& !acknowledge),/' \
    "$work/rtl/cr_status_crossing.sv"
if cmp -s rtl/cr_status_crossing.sv "$work/rtl/cr_status_crossing.sv"; then
    echo "status_crossing_bad: FAIL, the gate's enable in rtl/cr_status_crossing.sv was not found"
    exit 1
fi

# The bench must fail on captures in reset
echo "status_crossing_bad: running the bench on the changed crossing"
bash scripts/status_crossing.sh "$work/run" "$work/rtl" > "$work/check.log" 2>&1
status=$?
tail -n 5 "$work/check.log"
if [ $status -eq 0 ]; then
    echo "status_crossing_bad: FAIL, the bench passed"
    exit 1
fi
if ! grep -q "FAIL captured values changed .* clk domain in reset" "$work/check.log"; then
    echo "status_crossing_bad: FAIL, the bench failed for another reason"
    exit 1
fi
echo "status_crossing_bad: PASS, the bench failed (status $status)"

#!/usr/bin/env bash
# SLVT share with every cell of the copy swapped to SLVT
# Run from the repository root: bash tests/cases/slvt_share_bad.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

slice_netlist=${SLVT_SLICE_NETLIST:-build/signoff/cr_slice/layout/final.v}
case_dir=build/flat_timing/slvt_bad
mkdir -p "$case_dir"

# Swap every RVT and LVT cell of the copy for its SLVT twin
if [ ! -f "$slice_netlist" ]; then
    echo "slvt_share_bad: FAIL, missing netlist $slice_netlist"
    exit 1
fi
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(R|L) /\1SL /' "$slice_netlist" > "$case_dir/cr_slice.v"
echo "slvt_share_bad: wrote $case_dir/cr_slice.v, every cell of the copy in SLVT"

# Run the check and expect it to fail on the share
SLVT_LIMIT_PCT=32 SLVT_SLICE_NETLIST=$case_dir/cr_slice.v SLVT_OUT=$case_dir python3 scripts/slvt_share.py > "$case_dir/run.log" 2>&1
status=$?
cat "$case_dir/run.log"
if [ "$status" -eq 0 ]; then
    echo "slvt_share_bad: FAIL, the check passed an all-SLVT copy"
    exit 1
fi
if ! grep -q "above the limit of 32%: FAIL" "$case_dir/run.log"; then
    echo "slvt_share_bad: FAIL, the check failed for another reason than the share"
    exit 1
fi
echo "slvt_share_bad: PASS, the check failed on the share (status $status)"

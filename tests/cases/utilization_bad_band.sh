#!/usr/bin/env bash
# Utilization against a band passed in far below the target
# Run from the repository root: bash tests/cases/utilization_bad_band.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=build/flat_timing/utilization_bad
mkdir -p "$case_dir"

# Run the check with a band of 10% to 20% and expect it to fail above it
echo "utilization_bad_band: judging the copy against a band of 10% to 20%"
UTIL_MIN_PCT=10 UTIL_MAX_PCT=20 UTIL_OUT=$case_dir bash scripts/utilization.sh > "$case_dir/run.log" 2>&1
status=$?
cat "$case_dir/run.log"
if [ "$status" -eq 0 ]; then
    echo "utilization_bad_band: FAIL, the check passed against a band of 10% to 20%"
    exit 1
fi
if ! grep -q "above the band of 10% to 20%.*: FAIL" "$case_dir/run.log"; then
    echo "utilization_bad_band: FAIL, the check failed for another reason than the band"
    exit 1
fi
echo "utilization_bad_band: PASS, the check failed above the band (status $status)"

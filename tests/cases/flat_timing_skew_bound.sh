#!/usr/bin/env bash
# Flat timing with the skew bound tightened to 1 ps
# Run from the repository root: bash tests/cases/flat_timing_skew_bound.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=${FLAT_OUT:-build/flat_timing}/skew_bound
rm -rf "$case_dir"
mkdir -p "$case_dir"

# Run one session with a bound that no tree meets and expect it to fail on the skew
echo "flat_timing_skew_bound: running flat timing at SS func with a skew bound of 1 ps"
FLAT_SKEW_PS=1 FLAT_OUT=$case_dir/out FLAT_CORNERS=SS FLAT_MODES=func FLAT_JOBS=1 FLAT_THREADS=1 \
    bash scripts/flat_timing.sh > "$case_dir/run.log" 2>&1
status=$?
cat "$case_dir/run.log"
if [ "$status" -eq 0 ]; then
    echo "flat_timing_skew_bound: FAIL, flat timing passed with a skew bound of 1 ps"
    exit 1
fi
if ! grep -Eq "^Copies' means .*, [1-8] copies beyond the bound of 1 ps$" "$case_dir/out/func_SS.rpt"; then
    echo "flat_timing_skew_bound: FAIL, flat timing failed for another reason than the skew"
    exit 1
fi
echo "flat_timing_skew_bound: PASS, flat timing failed on the skew (status $status)"

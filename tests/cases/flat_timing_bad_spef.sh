#!/usr/bin/env bash
# Flat timing with the copy's SPEF missing
# Run from the repository root: bash tests/cases/flat_timing_bad_spef.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

# Build inputs that lack the copy's SS parasitics
case_dir=build/flat_timing/bad_spef
rm -rf "$case_dir"
mkdir -p "$case_dir/top/layout" "$case_dir/top/parasitics" "$case_dir/slice/layout" "$case_dir/slice/parasitics"
touch "$case_dir/top/layout/final.v" "$case_dir/top/parasitics/SS.spef" "$case_dir/slice/layout/final.v"

# Run one session and expect it to fail on the missing file
echo "flat_timing_bad_spef: running flat timing at SS func without the copy's SPEF"
FLAT_TOP_DIR=$case_dir/top FLAT_SLICE_DIR=$case_dir/slice FLAT_OUT=$case_dir/out \
    FLAT_CORNERS=SS FLAT_MODES=func FLAT_JOBS=1 FLAT_THREADS=1 \
    bash scripts/flat_timing.sh > "$case_dir/run.log" 2>&1
status=$?
cat "$case_dir/run.log"
if [ "$status" -eq 0 ]; then
    echo "flat_timing_bad_spef: FAIL, flat timing passed without the copy's SPEF"
    exit 1
fi
if ! grep -q "ERROR: missing slice_spef" "$case_dir/run.log"; then
    echo "flat_timing_bad_spef: FAIL, flat timing failed for another reason than the missing SPEF"
    exit 1
fi
echo "flat_timing_bad_spef: PASS, flat timing failed on the missing SPEF (status $status)"

#!/usr/bin/env bash
# Flat timing with the copy's SPEF missing
# Run from the repository root: bash tests/cases/flat_timing_bad_spef.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

top_dir=${CR_TOP_DIR:-build/cr_top}
slice_dir=${CR_SLICE_DIR:-build/cr_slice}
case_dir=${FLAT_OUT:-build/flat_timing}/bad_spef

# Link both levels' layouts, and the top's parasitics only
rm -rf "$case_dir"
mkdir -p "$case_dir/top" "$case_dir/slice"
for file in "$top_dir/6_final.odb" "$top_dir/6_final.spef" "$slice_dir/6_final.odb"; do
    if [ ! -f "$file" ]; then
        echo "flat_timing_bad_spef: FAIL, missing $file"
        exit 1
    fi
done
for file in 6_final.odb 6_final.spef; do ln -s "$(realpath "$top_dir/$file")" "$case_dir/top/$file"; done
ln -s "$(realpath "$slice_dir/6_final.odb")" "$case_dir/slice/6_final.odb"

# Run one session and expect it to fail on the missing file
echo "flat_timing_bad_spef: running flat timing at SS func without the copy's SPEF"
CR_TOP_DIR=$case_dir/top CR_SLICE_DIR=$case_dir/slice FLAT_OUT=$case_dir/out \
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

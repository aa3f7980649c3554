#!/usr/bin/env bash
# Clock-tree slew without the copy's extraction
# Run from the repository root: bash tests/cases/clock_slew_no_spef.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

slice_dir=${CR_SLICE_DIR:-build/cr_slice}
case_dir=${SLEW_OUT:-build/clock_slew}/no_spef
rm -rf "$case_dir"
mkdir -p "$case_dir/cr_slice"
if [ ! -f "$slice_dir/6_final.odb" ]; then
    echo "clock_slew_no_spef: FAIL, missing $slice_dir/6_final.odb"
    exit 1
fi

# Link the routed database alone
ln -s "$(realpath "$slice_dir/6_final.odb")" "$case_dir/cr_slice/6_final.odb"

# Run the check at TT in shift mode and expect it to fail on the missing file
echo "clock_slew_no_spef: running the check on $case_dir/cr_slice at TT, shift mode"
CR_SLICE_DIR=$case_dir/cr_slice SLEW_OUT=$case_dir/out SLEW_CORNERS=TT SLEW_MODES=shift \
    bash scripts/clock_slew.sh cr_slice > "$case_dir/run.log" 2>&1
status=$?
cat "$case_dir/run.log"
if [ "$status" -eq 0 ]; then
    echo "clock_slew_no_spef: FAIL, the check passed without the extraction"
    exit 1
fi
if ! grep -q "^clock_slew: cr_slice TT shift ERROR: missing spef" "$case_dir/run.log"; then
    echo "clock_slew_no_spef: FAIL, the check failed for another reason than the missing SPEF"
    exit 1
fi
echo "clock_slew_no_spef: PASS, the check failed on the missing SPEF (status $status)"

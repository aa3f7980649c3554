#!/usr/bin/env bash
# Stage margins with the global route's setup WNS missing
# Run from the repository root: bash tests/cases/stage_margins_bad_key.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${LEVEL:-cr_slice}
level_dir=${LEVEL_DIR:-build/$level}
tech_dir=${TECH_DIR:-build/tech}
case_dir=build/correlation/stage_margins_bad
rm -rf "$case_dir"
mkdir -p "$case_dir/reports" "$case_dir/tech"

# Copy the level's figures and drop setup_ss_ps from the global route's
for stage in 3_place 4_cts 5_1_grt 6_final; do
    if [ ! -f "$level_dir/reports/$stage.metrics" ]; then
        echo "stage_margins_bad_key: FAIL, missing $level_dir/reports/$stage.metrics"
        exit 1
    fi
    cp "$level_dir/reports/$stage.metrics" "$case_dir/reports/"
done
cp "$tech_dir/stage_margins_$level.tcl" "$case_dir/tech/" || exit 1
sed -i '/^setup_ss_ps /d' "$case_dir/reports/5_1_grt.metrics"
echo "stage_margins_bad_key: removed setup_ss_ps from $case_dir/reports/5_1_grt.metrics"

# Run the check and expect it to fail on the missing key
LEVEL_DIR=$case_dir TECH_DIR=$case_dir/tech python3 scripts/stage_margins.py "$level" > "$case_dir/run.log" 2>&1
status=$?
cat "$case_dir/run.log"
if [ "$status" -eq 0 ]; then
    echo "stage_margins_bad_key: FAIL, the check passed without the global route's WNS"
    exit 1
fi
if ! grep -q "5_1_grt.metrics: no setup_ss_ps" "$case_dir/run.log"; then
    echo "stage_margins_bad_key: FAIL, the check failed for another reason than the missing key"
    exit 1
fi
echo "stage_margins_bad_key: PASS, the check failed on the missing key (status $status)"

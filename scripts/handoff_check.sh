#!/usr/bin/env bash
# Read-back of the hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

out=${HANDOFF_OUT:-build/handoff}
flat=${HANDOFF_FLAT:-build/flat_timing}
tech=${HANDOFF_TECH:-build/tech}
cpus=${HANDOFF_CPUS:-10}
corners=${HANDOFF_CORNERS:-SS TT FF}
levels=${HANDOFF_LEVELS:-cr_slice cr_top}
limit=${HANDOFF_TIMEOUT:-900}

for tool in openroad python3 taskset; do
    if ! command -v "$tool" > /dev/null; then
        echo "handoff_check: FAIL, $tool is not on the path"
        exit 1
    fi
done
if [ -z "${corners// /}" ] || [ -z "${levels// /}" ]; then
    echo "handoff_check: FAIL, no corner or level given"
    exit 1
fi
mkdir -p "$out/check"

# Check that every view is there, whole and as listed
echo "handoff_check: checking the views in $out against the manifest"
python3 scripts/handoff_manifest.py --out "$out" --check $levels > "$out/check/manifest.log" 2>&1
status=$?
grep -v "^handoff_manifest: cr_" "$out/check/manifest.log"
if [ "$status" -ne 0 ]; then
    echo "handoff_check: FAIL, views missing or changed (see $out/check/manifest.log)"
    exit 1
fi

# Read each level's LEF and Liberty as a chip would, a corner at a time
failures=()
for level in $levels; do
    for corner in $corners; do
        log=$out/check/${level}_$corner.log
        echo "handoff_check: reading the views of $level at $corner (log $log)"
        LEVEL=$level CORNER=$corner HANDOFF_DIR=$out HANDOFF_FLAT=$flat TECH_DIR=$tech timeout "$limit" \
            taskset -c "$cpus" openroad -no_init -no_splash -exit scripts/handoff_check.tcl > "$log" 2>&1
        status=$?
        grep "^handoff_check: " "$log"
        if [ "$status" -ne 0 ] || ! grep -q "^handoff_check: $level $corner PASS" "$log"; then
            failures+=("$level $corner (status $status)")
        fi
    done
done

if [ ${#failures[@]} -gt 0 ]; then
    printf 'handoff_check: failed: %s\n' "${failures[@]}"
    echo "handoff_check: FAIL, ${#failures[@]} level and corner runs failed"
    exit 1
fi
misses=$(cat "$out"/check/*.log | grep -c "^handoff_check: .* MISS$")
echo "handoff_check: PASS, views of $levels read back at $corners, $misses port budgets missed; tables in $out/check"

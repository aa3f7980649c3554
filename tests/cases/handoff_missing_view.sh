#!/usr/bin/env bash
# Hand-off check on bad copies of the views
# Run from the repository root after make handoff: bash tests/cases/handoff_missing_view.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${HANDOFF_OUT:-build/handoff}
levels=${HANDOFF_LEVELS:-cr_slice cr_top}
level=${HANDOFF_CASE_LEVEL:-cr_top}
cases=$out/tests
if [ ! -s "$out/manifest.tsv" ]; then
    echo "handoff_missing_view: FAIL, no views in $out (run make handoff first)"
    exit 1
fi

# Link a copy of the views, so that a bad view replaces a link and never
# touches the real one
copy_views() {
    local copy=$cases/$1
    rm -rf "$copy"
    mkdir -p "$copy"
    for name in $levels; do cp -al "$out/$name" "$copy/"; done
    cp "$out/manifest.tsv" "$copy/"
    echo "$copy"
}

# Run the check on a copy and expect it to fail with a given line
failures=0
expect_failure() {
    local name=$1 copy=$2 pattern=$3
    echo "handoff_missing_view: $name: running the check on $copy"
    HANDOFF_OUT=$copy HANDOFF_LEVELS=$levels HANDOFF_CORNERS=SS bash scripts/handoff_check.sh > "$copy.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        echo "handoff_missing_view: $name: FAIL, the check passed"
        failures=$((failures + 1))
    elif ! grep -q "$pattern" "$copy.log"; then
        echo "handoff_missing_view: $name: FAIL, the check failed without a line matching '$pattern' (see $copy.log)"
        failures=$((failures + 1))
    else
        echo "handoff_missing_view: $name: the check failed as expected: $(grep -m 1 "$pattern" "$copy.log")"
    fi
}

# Leave out the LEF
copy=$(copy_views missing_lef)
rm "$copy/$level/$level.lef"
expect_failure "missing LEF" "$copy" "FAIL .*$level/$level.lef missing"

# Empty the typical Liberty
copy=$(copy_views empty_liberty)
rm "$copy/$level/${level}_TT.lib"
: > "$copy/$level/${level}_TT.lib"
expect_failure "empty Liberty" "$copy" "FAIL .*$level/${level}_TT.lib empty"

# Give the level the LEF that still blocks the keep-outs, listed in the manifest
copy=$(copy_views blocked_keepouts)
rm "$copy/$level/$level.lef"
cp "$out/$level/work/${level}_blocked.lef" "$copy/$level/$level.lef"
digest=$(sha256sum "$copy/$level/$level.lef" | cut -d " " -f 1)
awk -F '\t' -v OFS='\t' -v digest="$digest" -v level="$level" '$1 == level && $2 == level ".lef" { $4 = digest } { print }' \
    "$out/manifest.tsv" > "$copy/manifest.tsv"
expect_failure "blocked keep-outs" "$copy" "keep-out .* is blocked on M1"

if [ "$failures" -ne 0 ]; then
    echo "handoff_missing_view: FAIL, $failures of 3 bad inputs not caught"
    exit 1
fi
echo "handoff_missing_view: PASS, the check failed on all 3 bad inputs"

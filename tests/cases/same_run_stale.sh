#!/usr/bin/env bash
# The one-build test of scripts/same_run.py on a small stamped chain: it
# must pass on a chain built in order, and fail when an input changed after
# its stage was built and when a stage was not run again after its stamp
# changed. Run from the repository root: bash tests/cases/same_run_stale.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=build/correlation/same_run_stale
rm -rf "$case_dir"
mkdir -p "$case_dir/.hash"

# A two-stage chain: a.odb from a.in, b.odb from a.odb
build_chain() {
    echo "first input" > "$case_dir/a.in"
    STAMP_OUTPUT=$case_dir/a.odb python3 flow/stamp.py "$case_dir/.hash/a" "$case_dir/a.in" > /dev/null
    echo "checkpoint a" > "$case_dir/a.odb"
    STAMP_OUTPUT=$case_dir/b.odb python3 flow/stamp.py "$case_dir/.hash/b" "$case_dir/a.odb" > /dev/null
    echo "checkpoint b" > "$case_dir/b.odb"
    echo "wns_ps 1.0" > "$case_dir/b.metrics"
}
expect() {
    local want=$1 label=$2
    shift 2
    python3 scripts/same_run.py "$case_dir" "$@" > "$case_dir/run.log" 2>&1
    local status=$?
    cat "$case_dir/run.log"
    if { [ "$want" = pass ] && [ "$status" -ne 0 ]; } || { [ "$want" = fail ] && [ "$status" -eq 0 ]; }; then
        echo "same_run_stale: FAIL, $label: expected $want, status $status"
        exit 1
    fi
}

build_chain
expect pass "chain built in order" "$case_dir/a.odb" "$case_dir/b.odb=$case_dir/b.metrics"

# a.odb rewritten with other contents, b not rebuilt
sleep 2
echo "checkpoint a, second build" > "$case_dir/a.odb"
expect fail "a.odb changed after b was built" "$case_dir/b.odb"
grep -q "changed after" "$case_dir/run.log" || { echo "same_run_stale: FAIL, another reason"; exit 1; }

# a.odb rewritten byte for byte equal: still one build
build_chain
sleep 2
echo "checkpoint a" > "$case_dir/a.odb"
expect pass "a.odb rewritten equal" "$case_dir/a.odb" "$case_dir/b.odb=$case_dir/b.metrics"

# b's stamp changed (its input changed and make evaluated it) but b not run again
sleep 2
echo "checkpoint a, third build" > "$case_dir/a.odb"
STAMP_OUTPUT=$case_dir/b.odb python3 flow/stamp.py "$case_dir/.hash/b" "$case_dir/a.odb" > /dev/null
expect fail "b not run after its stamp changed" "$case_dir/b.odb"
grep -q "older than the last change" "$case_dir/run.log" || { echo "same_run_stale: FAIL, another reason"; exit 1; }

echo "same_run_stale: PASS, the test passed the two builds in order and failed the two stale ones"

#!/usr/bin/env bash
# Continuous-integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_PREFIX=ci
source scripts/steps.sh

# Accept only a verdict that left nothing failed
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q "^SIGNOFF \(PASS\|PARTIAL\)" "$log"
}

mkdir -p build/ci

# Reference model
step model python3 -m pytest -q model/test_model.py

# Status crossing through a reset of the clk domain
step status-crossing bash scripts/status_crossing.sh build/ci/status_crossing

# Function: lock, design, bench and mutants on the RTL
step signoff-top-function signoff_step build/ci/top_function.log \
    signoff/cr_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_function
step signoff-slice-design signoff_step build/ci/slice_design.log \
    signoff/cr_slice.toml --only lock,design -j 4 --out build/signoff/ci_slice_design

# Flow of the copy through placement, its gates and the floorplan check
step flow-slice make ci

# Constraints and taps of both levels before routing
step early-slice signoff_step build/ci/slice_early.log \
    signoff/cr_slice.toml --early build/cr_slice/3_place.odb -j 4 --out build/signoff/ci_slice_early
step synth-top make synth LEVEL=cr_top
step early-top signoff_step build/ci/top_early.log \
    signoff/cr_top.toml --early build/cr_top/1_synth.v -j 4 --out build/signoff/ci_top_early

finish

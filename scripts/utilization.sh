#!/usr/bin/env bash
# Routed utilization of the copy
set -uo pipefail
cd "$(dirname "$0")/.."

if ! command -v openroad > /dev/null; then
    echo "utilization: FAIL, openroad is not on the path"
    exit 1
fi
openroad -no_init -no_splash -threads 1 -exit scripts/utilization.tcl 2>&1 | grep -v "^\[INFO ODB"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
    echo "utilization: FAIL, openroad stopped with status $status"
fi
exit "$status"

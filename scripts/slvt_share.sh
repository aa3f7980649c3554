#!/usr/bin/env bash
# SLVT share of the whole block
set -uo pipefail
cd "$(dirname "$0")/.."

if ! command -v python3 > /dev/null; then
    echo "slvt_share: FAIL, python3 is not on the path"
    exit 1
fi
exec python3 scripts/slvt_share.py

#!/usr/bin/env bash
# Booth survivor check on a mutant that is not equivalent
# Run from the repository root: bash tests/cases/booth_survivor_bad.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

# Hold the AND of digit 1's low window bits at 1, which turns the digit's sign for 011
echo "booth_survivor_bad: digit 1 stuck at 1"
python3 model/booth_survivor.py --digit 1 --stuck 1
status=$?
if [ $status -ne 1 ]; then
    echo "booth_survivor_bad: FAIL, the check returned $status on a mutant that changes products"
    exit 1
fi
echo "booth_survivor_bad: PASS, the check rejected the mutant"

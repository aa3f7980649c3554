#!/usr/bin/env bash
# Correlation with a net missing from the extraction
# Run from the repository root: bash tests/cases/correlation_bad_net.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${LEVEL:-cr_slice}
level_dir=${LEVEL_DIR:-build/$level}
tech_dir=${TECH_DIR:-build/tech}
case_dir=build/correlation/bad_net
rm -rf "$case_dir"
mkdir -p "$case_dir"

# Drop the net of largest capacitance from a copy of the level's SPEF
spef=$level_dir/6_final.spef
if [ ! -f "$spef" ]; then
    echo "correlation_bad_net: FAIL, missing $spef"
    exit 1
fi
net=$(awk '$1 == "*D_NET" && $3 + 0 > largest { largest = $3 + 0; net = $2 } END { print net }' "$spef")
awk -v net="$net" '$1 == "*D_NET" && $2 == net { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
    "$spef" > "$case_dir/6_final.spef"
name=$(awk -v net="$net" '$1 == net && NF == 2 { print $2; exit }' "$spef")
echo "correlation_bad_net: removed ${name:-$net} from $case_dir/6_final.spef"

# Run the comparison and expect it to fail on the missing net
LEVEL=$level LEVEL_DIR=$level_dir TECH_DIR=$tech_dir EXTRACTED_SPEF=$case_dir/6_final.spef \
    CORRELATION_DIR=$case_dir/data CORRELATION_PROBES=0 \
    openroad -no_init -no_splash -exit scripts/correlation.tcl > "$case_dir/run.log" 2>&1
status=$?
grep "^correlation:" "$case_dir/run.log"
if [ "$status" -eq 0 ]; then
    echo "correlation_bad_net: FAIL, the comparison passed without ${name:-$net}"
    exit 1
fi
if ! grep -q "routed nets missing from the extraction" "$case_dir/run.log"; then
    echo "correlation_bad_net: FAIL, the comparison failed for another reason than the missing net"
    exit 1
fi
echo "correlation_bad_net: PASS, the comparison failed on the missing net (status $status)"

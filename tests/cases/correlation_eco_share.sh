#!/usr/bin/env bash
# Correlation with a tenth of the compared nets changed by the ECO
# Run from the repository root after scripts/correlation.tcl on the level:
# bash tests/cases/correlation_eco_share.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${LEVEL:-cr_slice}
tech_dir=${TECH_DIR:-build/tech}
data=${CORRELATION_DIR:-build/correlation/$level}
extracted=${EXTRACTED_SPEF:-build/$level/6_final.spef}
case_dir=build/correlation/eco_share
rm -rf "$case_dir"
mkdir -p "$case_dir"

# Link the level's tables and estimates into the case
for path in "$data"/*.tsv "$data"/*.spef; do
    if [ ! -f "$path" ]; then
        echo "correlation_eco_share: FAIL, missing tables in $data"
        exit 1
    fi
    ln -s "$(realpath "$path")" "$case_dir/$(basename "$path")"
done

# Give every tenth net over 40 um an extra pin at the final checkpoint
awk -F'\t' 'NR > 1 && $2 !~ /:cut$/ { length_um[$1] += $3 }
    END { for (net in length_um) if (length_um[net] > 40) print net }' "$data/routed.tsv" | sort > "$case_dir/long.txt"
awk 'NR % 10 == 0' "$case_dir/long.txt" > "$case_dir/changed.txt"
rm "$case_dir/pins_final.tsv"
awk -F'\t' -v OFS='\t' 'NR == FNR { changed[$1] = 1; next }
    FNR > 1 && ($1 in changed) { $2 = $2 " eco_buffer:A" } { print }' \
    "$case_dir/changed.txt" "$data/pins_final.tsv" > "$case_dir/pins_final.tsv"
echo "correlation_eco_share: changed the pins of $(wc -l < "$case_dir/changed.txt") of $(wc -l < "$case_dir/long.txt") nets"

# Run the comparison and expect it to fail on the share
python3 scripts/correlation.py --level "$level" --data "$case_dir" --extracted "$extracted" \
    --rc "$tech_dir/rc_$level.tcl" --report "$case_dir/correlation.rpt" > "$case_dir/run.log" 2>&1
status=$?
grep "^correlation:" "$case_dir/run.log"
if [ "$status" -eq 0 ]; then
    echo "correlation_eco_share: FAIL, the comparison passed with a tenth of its nets left out"
    exit 1
fi
if ! grep -q "the ECO changed .* compared nets, over the 5%" "$case_dir/run.log"; then
    echo "correlation_eco_share: FAIL, the comparison failed for another reason than the share"
    exit 1
fi
echo "correlation_eco_share: PASS, the comparison failed on the share (status $status)"

#!/usr/bin/env bash
# Flat timing at every corner and mode
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/flat_timing}
corners=${FLAT_CORNERS:-SS TT FF}
modes=${FLAT_MODES:-func shift}
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
limit=${FLAT_TIMEOUT:-3600}
top_dir=${CR_TOP_DIR:-build/cr_top}
slice_dir=${CR_SLICE_DIR:-build/cr_slice}
export FLAT_OUT=$out CR_TOP_DIR=$top_dir CR_SLICE_DIR=$slice_dir

for tool in sta openroad timeout; do
    if ! command -v $tool > /dev/null; then
        echo "flat_timing: FAIL, $tool is not on the path"
        exit 1
    fi
done
mkdir -p "$out/netlist"

# Write each level's netlist from its routed database
# Fillers and taps have no Liberty, so they are left out, as in the netlist
# that sign-off exports.
cat > "$out/netlist/write.tcl" << 'EOF'
read_db $::env(FLAT_DATABASE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
EOF
for level in cr_slice cr_top; do
    database=$([ $level = cr_top ] && echo "$top_dir" || echo "$slice_dir")/6_final.odb
    netlist=$out/netlist/$level.v
    rm -f "$netlist"
    if [ ! -f "$database" ]; then
        echo "flat_timing: FAIL, missing $database"
        exit 1
    fi
    echo "flat_timing: writing $netlist from $database"
    FLAT_DATABASE=$database FLAT_NETLIST=$netlist timeout "$limit" \
        openroad -no_init -no_splash -threads 1 -exit "$out/netlist/write.tcl" > "$out/netlist/$level.log" 2>&1
    status=$?
    if [ "$status" != 0 ] || [ ! -s "$netlist" ]; then
        tail -n 20 "$out/netlist/$level.log"
        echo "flat_timing: FAIL, no netlist from $database (status $status, see $out/netlist/$level.log)"
        exit 1
    fi
done

# Run one session, a corner and a mode
session() {
    local mode=$1 corner=$2 start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner timeout "$limit" \
        sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
        > "$out/${mode}_$corner.log" 2>&1
    local status=$?
    echo "$status" > "$out/${mode}_$corner.status"
    echo "flat_timing: $mode $corner ended with status $status in $((SECONDS - start)) s"
}

# Start the sessions, at most $jobs at a time
for corner in $corners; do
    for mode in $modes; do
        rm -f "$out/${mode}_$corner.status"
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
        echo "flat_timing: starting $mode $corner ($threads threads, log $out/${mode}_$corner.log)"
        session "$mode" "$corner" &
    done
done
wait

# Collect each session's summary line
runs=0
failures=()
summaries=()
worst_setup=""
worst_hold=""
for corner in $corners; do
    for mode in $modes; do
        runs=$((runs + 1))
        log=$out/${mode}_$corner.log
        status=$(cat "$out/${mode}_$corner.status" 2> /dev/null || echo missing)
        line=$(grep "^flat_timing: $mode $corner " "$log" 2> /dev/null | tail -n 1)
        if [ "$status" = 124 ]; then
            failures+=("$mode $corner timed out after $limit s")
        elif [ -z "$line" ]; then
            failures+=("$mode $corner left no summary line (status $status, see $log)")
        elif [ "$status" != 0 ] || [[ "$line" != *": PASS" ]]; then
            failures+=("$mode $corner: ${line#flat_timing: $mode $corner }")
        fi
        [ -n "$line" ] && summaries+=("$line")
        setup=$(sed -n 's/^flat_timing: [a-z]* [A-Z]* setup \([-+0-9.]*\) ps.*/\1/p' <<< "$line")
        hold=$(sed -n 's/^flat_timing: [a-z]* [A-Z]* setup .*, hold \([-+0-9.]*\) ps.*/\1/p' <<< "$line")
        if [ -n "$setup" ] && { [ -z "$worst_setup" ] || awk "BEGIN { exit !($setup < ${worst_setup%% *}) }"; }; then
            worst_setup="$setup ps ($mode $corner)"
        fi
        if [ -n "$hold" ] && { [ -z "$worst_hold" ] || awk "BEGIN { exit !($hold < ${worst_hold%% *}) }"; }; then
            worst_hold="$hold ps ($mode $corner)"
        fi
    done
done

if [ "$runs" -eq 0 ]; then
    failures+=("no corner or mode given")
fi

# Write the short report
{
    echo "Flat timing of cr_top with its copies"
    echo
    printf '%s\n' "${summaries[@]}"
    for corner in $corners; do
        for mode in $modes; do
            report=$out/${mode}_$corner.rpt
            grep -q "^clk latency at the registers" "$report" 2> /dev/null || continue
            echo
            echo "$corner, $mode mode, from $report"
            sed -n '/^clk latency at the registers/,/^Copies. means/p' "$report"
            break
        done
    done
    if [ ${#failures[@]} -gt 0 ]; then
        echo
        printf 'failed: %s\n' "${failures[@]}"
    fi
} > "$out/report.txt"
echo "flat_timing: report in $out/report.txt"

if [ ${#failures[@]} -gt 0 ]; then
    printf 'flat_timing: failed: %s\n' "${failures[@]}"
    echo "flat_timing: FAIL, ${#failures[@]} of $runs runs failed; worst setup ${worst_setup:-unknown}, worst hold ${worst_hold:-unknown}"
    exit 1
fi
echo "flat_timing: PASS, $runs of $runs runs without negative slack and within the skew bound; worst setup $worst_setup, worst hold $worst_hold"

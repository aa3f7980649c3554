#!/usr/bin/env bash
# Clock-tree slew at every corner and mode
set -uo pipefail

level=${1:-}
case $level in
    cr_slice|cr_top) ;;
    *) echo "usage: scripts/clock_slew.sh cr_slice|cr_top" >&2; exit 2 ;;
esac
cd "$(dirname "$0")/.."

out=${SLEW_OUT:-build/clock_slew}
corners=${SLEW_CORNERS:-SS TT FF}
modes=${SLEW_MODES:-func shift}
limit=${SLEW_TIMEOUT:-1800}

if ! command -v openroad > /dev/null; then
    echo "clock_slew: $level FAIL, openroad is not on the path"
    exit 1
fi
mkdir -p "$out"

# Run one session for each corner and mode
runs=0
failures=()
summaries=()
for corner in $corners; do
    for mode in $modes; do
        runs=$((runs + 1))
        log=$out/${level}_${corner}_$mode.log
        echo "clock_slew: $level starting $corner $mode, log $log"
        start=$SECONDS
        timeout "$limit" env SLEW_LEVEL="$level" SLEW_CORNER="$corner" SLEW_MODE="$mode" SLEW_OUT="$out" \
            openroad -no_init -no_splash -threads 1 -exit scripts/clock_slew.tcl > "$log" 2>&1
        status=$?
        echo "clock_slew: $level $corner $mode ended with status $status in $((SECONDS - start)) s"
        grep "^clock_slew: .* ERROR: " "$log"

        # Judge the session by its summary line and its status
        line=$(grep "^clock_slew: $level $corner $mode [0-9]" "$log" | tail -n 1)
        if [ "$status" = 124 ]; then
            failures+=("$corner $mode timed out after $limit s")
        elif [ -z "$line" ]; then
            failures+=("$corner $mode left no summary line (status $status, see $log)")
        elif [[ "$line" == *": FAIL" ]]; then
            failures+=("$corner $mode: ${line#clock_slew: $level $corner $mode }")
        elif [[ "$line" != *": PASS" ]]; then
            failures+=("$corner $mode: unread summary line '$line'")
        elif [ "$status" != 0 ]; then
            failures+=("$corner $mode passed but ended with status $status (see $log)")
        fi
        if [ -n "$line" ]; then
            summaries+=("$line")
            echo "$line"
        fi
    done
done

if [ "$runs" -eq 0 ]; then
    failures+=("no corner or mode given")
fi

# Write the short report
{
    echo "Clock-tree slew of $level"
    echo
    printf '%s\n' "${summaries[@]}"
    if [ ${#failures[@]} -gt 0 ]; then
        echo
        printf 'failed: %s\n' "${failures[@]}"
    fi
} > "$out/$level.txt"
echo "clock_slew: $level report in $out/$level.txt, details in $out/${level}_CORNER_MODE.rpt"

if [ ${#failures[@]} -gt 0 ]; then
    for failure in "${failures[@]}"; do echo "clock_slew: $level failed: $failure"; done
    echo "clock_slew: $level FAIL, ${#failures[@]} failures in $runs corner and mode runs"
    exit 1
fi
echo "clock_slew: $level PASS, $runs of $runs corner and mode runs within the limit"

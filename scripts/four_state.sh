#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

# Give up with one failed check when the run cannot be judged
abort() {
    echo "four_state: $1"
    echo "four_state: 0 checks passed, 1 failed"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || abort "$tool is not installed"
done

# Sources in the design's order, then the cell models and the bench
design=designs/cr_top.json
rtl_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || abort "cannot read the file list of $design"
mapfile -t rtl <<< "$rtl_list"
bench=(tb/models/fakeregfile_128x64.sv tb/models/icg_cell.sv tb/four_state_tb.sv)
for file in "${rtl[@]}" "${bench[@]}"; do
    [ -f "$file" ] || abort "missing $file"
done

# Take plusargs from a case file, one a line, if one is given
out=build/four_state
plusargs=()
if [ $# -gt 0 ]; then
    [ -f "$1" ] || abort "missing case $1"
    mapfile -t plusargs < <(grep -v '^#' "$1" | grep -v '^[[:space:]]*$')
    out=build/four_state/$(basename "$1" .args)
    echo "four_state: case $1: ${plusargs[*]}"
fi
mkdir -p "$(readlink -f build)" "$out" || abort "cannot make $out"

# Compile
echo "four_state: compiling ${#rtl[@]} RTL files with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "${rtl[@]}" "${bench[@]}" \
        > "$out/compile.log" 2>&1; then
    grep -i "error" "$out/compile.log" | head -n 20
    abort "compile failed, see $out/compile.log"
fi
echo "four_state: compiled, $(grep -c "warning:" "$out/compile.log") warnings in $out/compile.log"

# Simulate
limit=${FOUR_STATE_TIMEOUT:-300}
echo "four_state: simulating, time limit $limit s"
timeout "$limit" vvp -n "$out/four_state.vvp" "${plusargs[@]}" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && abort "time-out after $limit s"

# Count the bench's verdicts and make sure that it finished
passed=$(grep -c "^four_state: pass " "$out/run.log")
failed=$(grep -c "^four_state: FAIL " "$out/run.log")
expected=$(sed -n 's/^four_state: bench finished with \([0-9][0-9]*\) checks$/\1/p' "$out/run.log")
if [ -z "$expected" ]; then
    echo "four_state: FAIL the bench did not finish (exit $status)"
    failed=$((failed + 1))
elif [ $((passed + failed)) -ne "$expected" ]; then
    echo "four_state: FAIL $((passed + failed)) verdicts read, the bench made $expected"
    failed=$((failed + 1))
elif [ "$status" -ne 0 ]; then
    echo "four_state: FAIL vvp exited with $status"
    failed=$((failed + 1))
fi

echo "four_state: $passed checks passed, $failed failed"
[ "$failed" -eq 0 ]

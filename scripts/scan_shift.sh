#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

level=${1:-}
case $level in
    cr_slice|cr_top) ;;
    *) echo "usage: scripts/scan_shift.sh cr_slice|cr_top" >&2; exit 2 ;;
esac
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: $level $*"
    if [[ -n ${chains:-} ]]; then echo "scan_shift: $level 0 chains passed, $chains failed"; fi
    exit 1
}

# Locate the inputs, each of which an environment variable can override
netlist=${SCAN_NETLIST:-build/signoff/$level/layout/final.v}
report=${SCAN_REPORT:-build/$level/reports/scan_chains.rpt}
slice_netlist=${SCAN_SLICE_NETLIST:-build/signoff/cr_slice/layout/final.v}
slice_report=${SCAN_SLICE_REPORT:-build/cr_slice/reports/scan_chains.rpt}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit=(
    "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$stdcell/empty.v"
)
models=(tb/models/asap7_scan_cells.v tb/models/fakeregfile_128x64.sv)
netlists=("$netlist")
inputs=("$netlist" "$report")
if [[ $level == cr_top ]]; then
    netlists+=("$slice_netlist")
    inputs+=("$slice_netlist" "$slice_report")
fi

# Check tools and inputs
for tool in verilator python3 taskset timeout; do
    command -v $tool > /dev/null || fail "needs $tool, which is not installed"
done
for file in "${inputs[@]}" "${kit[@]}" "${models[@]}" tb/scan_shift_tb.sv; do
    [[ -s $file ]] || fail "missing input $file"
done

# Read the reports and netlists, and write the harness and cell wrappers
work=${SCAN_WORK:-build/scan_shift/$level}
rm -rf "$work/obj"
mkdir -p "$work"
python3 scripts/scan_shift_prep.py --level "$level" --netlist "$netlist" --report "$report" \
    --slice-netlist "$slice_netlist" --slice-report "$slice_report" --kit "${kit[@]}" --out "$work" \
    || fail "could not read its inputs"
chains=$(cat "$work/chains.txt")

# Build. Verilator's own output goes to the log, because the netlist's
# unread outputs and the kit's specify blocks give thousands of warnings.
# Flattening lets the held scan_en reach into each copy, where the functional
# logic then drops out. Kept as a module, each copy is compiled whole, which
# took about twice as long at the top.
echo "scan_shift: $level building the simulation, log in $work/verilator.log"
start=$SECONDS
taskset -c 0-1 timeout 1800 verilator --binary --timing --flatten -j 2 --threads 1 \
    --top-module scan_shift_tb -DSCAN_CHAINS="$chains" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --Mdir "$work/obj" -o scan_shift_sim \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    tb/scan_shift_tb.sv "$work/scan_shift_dut.sv" "${netlists[@]}" \
    "$work/cell_flavours.v" "${models[@]}" "${kit[@]}" \
    > "$work/verilator.log" 2>&1
status=$?
grep -E '^%Error' "$work/verilator.log" | head -n 20
[[ $status -eq 0 && -x $work/obj/scan_shift_sim ]] || fail "build failed (exit $status), see $work/verilator.log"
echo "scan_shift: $level built in $((SECONDS - start)) s"

# Shift. The testbench prints a line for each chain and the count, which is
# repeated last so that it stays the closing line.
start=$SECONDS
taskset -c 0-1 timeout 1800 "$work/obj/scan_shift_sim" +level="$level" +lengths="$work/lengths.txt" \
    > "$work/simulation.log" 2>&1 &
simulation=$!
tail -n +1 -f "$work/simulation.log" --pid=$simulation | grep --line-buffered '^scan_shift:\|^%'
wait $simulation
status=$?
echo "scan_shift: $level simulated in $((SECONDS - start)) s, log in $work/simulation.log"
closing=$(grep -E "^scan_shift: $level [0-9]+ chains passed, [0-9]+ failed$" "$work/simulation.log" | tail -n 1)
[[ $status -eq 0 && -n $closing ]] || fail "simulation failed (exit $status)"
counted=$(grep -cE "^scan_shift: $level chain [0-9]+ .*: (pass|FAIL)$" "$work/simulation.log")
[[ $counted -eq $chains ]] || fail "simulation reported $counted of $chains chains"
echo "$closing"
[[ $closing == *" 0 failed" ]]

#!/usr/bin/env bash
# Status crossing bench
#
# Usage: scripts/status_crossing.sh [OUT] [RTL], with paths from the repository root
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/status_crossing}
rtl=${2:-rtl}

# Give up with a failure when the run cannot be judged
abort() {
    echo "status_crossing: $1"
    echo "status_crossing: FAIL"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || abort "$tool is not installed"
done
sources=("$rtl/cr_pkg.sv" "$rtl/cr_sync.sv" "$rtl/cr_clock_gate.sv" "$rtl/cr_status_crossing.sv"
         tb/models/icg_cell.sv tb/status_crossing_tb.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || abort "missing $file"
done
mkdir -p "$out" || abort "cannot make $out"

# Compile
echo "status_crossing: compiling $rtl/cr_status_crossing.sv with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$out/status_crossing.vvp" -s status_crossing_tb "${sources[@]}" \
        > "$out/compile.log" 2>&1; then
    grep -i "error" "$out/compile.log" | head -n 20
    abort "compile failed, see $out/compile.log"
fi

# Simulate
timeout 300 vvp -n "$out/status_crossing.vvp" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && abort "time-out after 300 s"

# Accept only a bench that finished with its own pass
if [ "$status" -ne 0 ] || ! grep -q "^status_crossing: PASS$" "$out/run.log" || grep -q "FAIL" "$out/run.log"; then
    echo "status_crossing: FAIL (simulator exit $status), see $out/run.log"
    exit 1
fi
echo "status_crossing: verdict PASS"

#!/usr/bin/env bash
# Top bench with the block-valid check
#
# Usage: tb/valid_check.sh [OUT] [RTL], with paths from the repository root
# Builds the bench of designs/cr_top.json with tb/cr_top_valid_check.sv bound into it, from
# the RTL in RTL (default rtl), and plays every run of the design file. Set TESTS to a list of
# plusargs lines to play only those. Exits 1 if the build or any run fails.

set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/valid_check}
rtl=${2:-rtl}
mkdir -p "$out" || exit 1

# Collect the sources and the runs
files=$(python3 - "$rtl" <<'EOF'
import json, sys
design = json.load(open("designs/cr_top.json"))
print(" ".join(sys.argv[1] + name[3:] if name.startswith("rtl/") else name
               for name in design["files"] + design["bench"]["files"]))
EOF
) || exit 1
if [ -z "${TESTS:-}" ]; then
  TESTS=$(python3 -c 'import json; print("\n".join(json.load(open("designs/cr_top.json"))["bench"]["plusargs"]))') || exit 1
fi

# Build
echo "valid_check: building in $out"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench \
  --top-module cr_top_tb -o bench --x-initial unique --x-assign unique --Mdir "$out/obj" \
  -Itb -I"$rtl" tb/models/icg_cell.sv tb/models/fakeregfile_128x64.sv $files \
  tb/cr_top_valid_check.sv > "$out/build.log" 2>&1 &&
  make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  echo "valid_check: build failed, see $out/build.log"
  exit 1
fi

# Play each run
failed=0
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | tr -d '+' | tr ' /' ',_')
  log="$out/$name.log"
  timeout 300 "$out/obj/bench" +verilator+seed+1 $args +period_ns=1 > "$log" 2>&1
  status=$?
  checked=$(grep -o "est_valid held in [0-9]* cycles" "$log")
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log" &&
     [ -n "$checked" ]; then
    echo "valid_check: $name PASS, $checked"
  else
    echo "valid_check: $name FAIL (exit $status)"
    grep -m 3 "VALID CHECK FAIL\|BENCH FAIL\|MISMATCH\|%Error" "$log"
    failed=1
  fi
done <<< "$TESTS"

[ $failed -eq 0 ] && echo "valid_check: PASS" || echo "valid_check: FAIL"
exit $failed

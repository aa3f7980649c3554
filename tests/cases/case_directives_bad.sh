#!/usr/bin/env bash
# Case-file reads and repeats with a wrong expected value and a wrong repeat count
# Run from the repository root: bash tests/cases/case_directives_bad.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${CASE_DIRECTIVES_WORK:-build/valid_check/directives_bad}
rm -rf "$work"
mkdir -p "$work/cases"

# Expect 0x1FFE where FREQ reads 0x1FFF, and play one period too few
cp tests/cases/freq_clamp.cfg tests/cases/slip_count.cfg "$work/cases/"
sed 's/^read 05 00001fff$/read 05 00001ffe/' tests/cases/freq_clamp.vec > "$work/cases/freq_clamp.vec"
sed 's/^repeat 8 8121$/repeat 8 8120/' tests/cases/slip_count.vec > "$work/cases/slip_count.vec"
for name in freq_clamp slip_count; do
    if cmp -s "tests/cases/$name.vec" "$work/cases/$name.vec"; then
        echo "case_directives_bad: FAIL, the line to change in $name.vec was not found"
        exit 1
    fi
done

# Each case must fail on its read
echo "case_directives_bad: playing both changed cases"
TESTS="+test=offsets +case=$work/cases/freq_clamp
+test=slip +case=$work/cases/slip_count" \
    bash tb/valid_check.sh "$work/run" > "$work/check.log" 2>&1
cat "$work/check.log"
passed=0
if grep -h "MISMATCH" "$work"/run/test=offsets,*.log |
        grep -q "read hop 0 address 5: expected fe 05 00 00 1f fe got fe 05 00 00 1f ff"; then
    echo "case_directives_bad: the wrong FREQ read failed"
    passed=$((passed + 1))
fi

# A period of eight lines too few leaves the lines in step but the count eight short
if grep -h "MISMATCH" "$work"/run/test=slip,*.log |
        grep -q "read hop 0 address 6: expected fe 06 00 00 fd e8 got fe 06 00 00 fd e0"; then
    echo "case_directives_bad: the short repeat failed"
    passed=$((passed + 1))
fi
if [ $passed -ne 2 ]; then
    echo "case_directives_bad: FAIL, $passed of 2 bad cases were rejected"
    exit 1
fi
echo "case_directives_bad: PASS, both bad cases were rejected"

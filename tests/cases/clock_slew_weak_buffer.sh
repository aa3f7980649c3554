#!/usr/bin/env bash
# Clock-tree slew with one leaf buffer of the copy downsized
# Run from the repository root: bash tests/cases/clock_slew_weak_buffer.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

slice_dir=${CR_SLICE_DIR:-build/cr_slice}
case_dir=${SLEW_OUT:-build/clock_slew}/weak_buffer
rm -rf "$case_dir"
mkdir -p "$case_dir/cr_slice"
for file in 6_final.odb 6_final.spef; do
    if [ ! -f "$slice_dir/$file" ]; then
        echo "clock_slew_weak_buffer: FAIL, missing $slice_dir/$file"
        exit 1
    fi
done
ln -s "$(realpath "$slice_dir/6_final.spef")" "$case_dir/cr_slice/6_final.spef"

# Swap the clock buffer that drives the most register clock pins for the
# smallest buffer, on a copy of the routed database
cat > "$case_dir/downsize.tcl" << 'EOF'
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set chosen ""
set most 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks [llength [lsearch -all [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] CLK]]
    if {$sinks > $most} {
        set chosen $inst
        set most $sinks
    }
}
if {$chosen eq ""} { error "no clock buffer drives a register" }
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
puts "clock_slew_weak_buffer: [$chosen getName] ([[$chosen getMaster] getName], $most registers) becomes HB1xp67_ASAP7_75t_R"
$chosen swapMaster $weak
write_db $::env(CASE_TARGET)
EOF
echo "clock_slew_weak_buffer: writing the downsized copy to $case_dir/cr_slice"
CASE_SOURCE=$slice_dir/6_final.odb CASE_TARGET=$case_dir/cr_slice/6_final.odb \
    openroad -no_init -no_splash -threads 1 -exit "$case_dir/downsize.tcl" > "$case_dir/downsize.log" 2>&1
status=$?
grep "^clock_slew_weak_buffer:" "$case_dir/downsize.log"
if [ "$status" -ne 0 ] || [ ! -s "$case_dir/cr_slice/6_final.odb" ]; then
    tail -n 20 "$case_dir/downsize.log"
    echo "clock_slew_weak_buffer: FAIL, could not write the downsized database (status $status)"
    exit 1
fi

# Run the check at SS in functional mode and expect it to fail on the slew
echo "clock_slew_weak_buffer: running the check on $case_dir/cr_slice at SS, func mode"
CR_SLICE_DIR=$case_dir/cr_slice SLEW_OUT=$case_dir/out SLEW_CORNERS=SS SLEW_MODES=func \
    bash scripts/clock_slew.sh cr_slice > "$case_dir/run.log" 2>&1
status=$?
cat "$case_dir/run.log"
if [ "$status" -eq 0 ]; then
    echo "clock_slew_weak_buffer: FAIL, the check passed a downsized leaf buffer"
    exit 1
fi
if ! grep -q "^clock_slew: cr_slice SS func .* [1-9][0-9]* over: FAIL$" "$case_dir/run.log"; then
    echo "clock_slew_weak_buffer: FAIL, the check failed for another reason than the slew"
    exit 1
fi
echo "clock_slew_weak_buffer: PASS, the check failed on the slew (status $status)"

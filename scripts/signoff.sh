#!/usr/bin/env bash
# Sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${SIGNOFF_JOBS:-8}
STEP_PREFIX=signoff
source scripts/steps.sh

# Run the sign-off command on a level with its figures recorded in
# runs/signoff.csv, and pass only on SIGNOFF PASS
verdict() {
    local level=$1
    local log=build/signoff/$level.log
    signoff run signoff/$level.toml -j "$JOBS" --record 2>&1 | tee "$log"
    grep -q "^SIGNOFF PASS" "$log"
}

mkdir -p build/signoff

# The command, copy first, since the top's run reads the copy's
step signoff-cr_slice verdict cr_slice
step signoff-cr_top verdict cr_top

# The project's own checks on what the command and the flow wrote
step scan-shift-cr_slice scripts/scan_shift.sh cr_slice
step scan-shift-cr_top scripts/scan_shift.sh cr_top
step four-state scripts/four_state.sh
step flat-timing scripts/flat_timing.sh
step clock-slew-cr_slice scripts/clock_slew.sh cr_slice
step clock-slew-cr_top scripts/clock_slew.sh cr_top
step slvt-share scripts/slvt_share.sh
step utilization scripts/utilization.sh
# Each level's folder is named here, since make signoff exports the folder
# of its own level, which these two would otherwise read for both levels
for level in cr_slice cr_top; do
    step correlation-$level env LEVEL=$level LEVEL_DIR=build/$level TECH_DIR=build/tech \
        openroad -no_init -no_splash -exit scripts/correlation.tcl
done
# The top's own spacing rules and its M6 at twice the pitch, which the
# command holds only to the LEF's spacing
step ndr-spacing-cr_top env LEVEL=cr_top LEVEL_DIR=build/cr_top NDR_RULES=clock_wide \
    openroad -python -no_init -no_splash -exit scripts/ndr_spacing.py
step track-spacing-cr_top env LEVEL=cr_top LEVEL_DIR=build/cr_top TRACK_SPACING="M6 0.096" \
    openroad -python -no_init -no_splash -exit scripts/track_spacing.py
for level in cr_slice cr_top; do
    step stage-margins-$level env LEVEL=$level LEVEL_DIR=build/$level TECH_DIR=build/tech \
        python3 scripts/stage_margins.py $level
done

finish

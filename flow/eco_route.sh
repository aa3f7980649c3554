#!/usr/bin/env bash
# Route of the ECO's changed nets, one session an attempt
set -euo pipefail

# Each route session either leaves the routed checkpoint for the check or a
# retry checkpoint with the nets to route again. Each check session either
# writes the ECO's checkpoint or a retry checkpoint of its own.
export ECO_ATTEMPTS=12
rm -f "$LEVEL_DIR/5_3_eco.odb" "$LEVEL_DIR/5_3_eco_routed.odb" "$LEVEL_DIR/reports/5_3_eco_route_seconds.txt" \
    "$LEVEL_DIR/reports/5_3_eco_marker_pairs.txt"
for attempt in $(seq 1 $ECO_ATTEMPTS); do
    echo "eco_route: attempt $attempt"
    rm -f "$LEVEL_DIR/5_3_eco_routed.odb"
    ECO_STEP=route ECO_ATTEMPT=$attempt "$@" flow/eco.tcl
    if [ -f "$LEVEL_DIR/5_3_eco_routed.odb" ]; then
        echo "eco_route: check $attempt"
        ECO_STEP=check ECO_ATTEMPT=$attempt "$@" flow/eco.tcl
    fi
    if [ -f "$LEVEL_DIR/5_3_eco.odb" ]; then
        exit 0
    fi
done
echo "eco_route: no checkpoint after $ECO_ATTEMPTS attempts"
exit 1

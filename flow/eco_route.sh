#!/usr/bin/env bash
# Route of the ECO's changed nets, one session an attempt
set -euo pipefail

# Each route session either leaves the routed checkpoint for the check or a
# retry checkpoint with the nets to route again. Each check session either
# writes the ECO's checkpoint or a retry checkpoint of its own. ECO_NAME
# names the round's checkpoints (flow/route.mk).
export ECO_ATTEMPTS=12
name=${ECO_NAME:-5_3_eco}
rm -f "$LEVEL_DIR/$name.odb" "$LEVEL_DIR/${name}_routed.odb" "$LEVEL_DIR/reports/${name}_route_seconds.txt" \
    "$LEVEL_DIR/reports/${name}_marker_pairs.txt" "$LEVEL_DIR/reports/${name}_keepouts.txt"
for attempt in $(seq 1 $ECO_ATTEMPTS); do
    echo "eco_route: attempt $attempt"
    rm -f "$LEVEL_DIR/${name}_routed.odb"
    ECO_STEP=route ECO_ATTEMPT=$attempt "$@" flow/eco.tcl
    if [ -f "$LEVEL_DIR/${name}_routed.odb" ]; then
        echo "eco_route: check $attempt"
        ECO_STEP=check ECO_ATTEMPT=$attempt "$@" flow/eco.tcl
    fi
    if [ -f "$LEVEL_DIR/$name.odb" ]; then
        exit 0
    fi
done
echo "eco_route: no checkpoint after $ECO_ATTEMPTS attempts"
exit 1

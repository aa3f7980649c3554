#!/usr/bin/env bash
# Route of the ECO's changed nets, one session an attempt
set -euo pipefail

# Each session either writes the ECO's checkpoint or leaves a retry
# checkpoint with the nets to route again and the area to check
export ECO_STEP=route ECO_ATTEMPTS=4
rm -f "$LEVEL_DIR/5_3_eco.odb"
for attempt in $(seq 1 $ECO_ATTEMPTS); do
    echo "eco_route: attempt $attempt"
    ECO_ATTEMPT=$attempt "$@" flow/eco.tcl
    if [ -f "$LEVEL_DIR/5_3_eco.odb" ]; then
        exit 0
    fi
done
echo "eco_route: no checkpoint after $ECO_ATTEMPTS attempts"
exit 1

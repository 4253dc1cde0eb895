#!/usr/bin/env bash
# Routing session of the post-route ECO, started again when the router stops
# on a pin without an access point (DRT-1231). Each such pin is listed in
# 5_3_eco_release.txt, and the next session routes that pin's net again.
# Usage: flow/eco_route.sh LOG OPENROAD-COMMAND...
set -u -o pipefail
log=$1
shift
release=$BUILD_DIR/5_3_eco_release.txt
rm -f "$release" "$log".attempt*
for attempt in 1 2 3 4; do
    if ECO_STEP=route "$@" flow/eco.tcl > "$log" 2>&1; then
        echo "eco route: finished in attempt $attempt" >> "$log"
        exit 0
    fi
    cp "$log" "$log.attempt$attempt"
    pins=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log")
    if [ -z "$pins" ]; then
        tail -20 "$log"
        exit 1
    fi
    echo "eco route: attempt $attempt stopped at $pins" | tee -a "$log.attempt$attempt"
    echo "$pins" >> "$release"
done
echo "eco route: no attempt finished" >&2
tail -20 "$log"
exit 1

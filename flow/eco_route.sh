#!/bin/bash
# Detailed route of an ECO round, each attempt in a session of its own
#
# Usage: flow/eco_route.sh ROUND UNROUTED_ODB OUTPUT_ODB LOG
# with OPENROAD, FLOW_BUILD and THREADS in the environment. Attempts 1 to 3
# route the database that flow/eco.tcl wrote; after a stop on DRT-1231 the
# next attempt also removes the wires on every cell named so far. Attempt 4
# removes every signal wire and routes the block on its global routes. Any
# other failure ends the stage at once.
set -u -o pipefail
round=$1
unrouted=$2
output=$3
log=$4
clear=$FLOW_BUILD/7_${round}_eco_clear.txt
: > "$clear"
: > "$log"
for attempt in 1 2 3 all; do
    echo "eco_route: round $round, attempt $attempt" | tee -a "$log"
    status=0
    ECO_ROUND=$round ECO_UNROUTED=$unrouted ECO_OUTPUT=$output ECO_CLEAR=$clear ECO_ATTEMPT=$attempt \
        $OPENROAD flow/eco_route.tcl 2>&1 | tee "$log.$attempt" || status=$?
    cat "$log.$attempt" >> "$log"
    if [ "$status" -eq 0 ]; then
        if ! grep -q "^eco: round $round wrote $output" "$log.$attempt"; then
            echo "eco_route: attempt $attempt ended without writing $output" | tee -a "$log"
            exit 1
        fi
        exit 0
    fi
    if ! grep -q "FLW-0083" "$log.$attempt"; then
        echo "eco_route: attempt $attempt failed, not on a pin without access point" | tee -a "$log"
        exit 1
    fi
done
echo "eco_route: every attempt failed" | tee -a "$log"
exit 1

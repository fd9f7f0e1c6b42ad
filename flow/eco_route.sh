#!/usr/bin/env bash
# PSEQ ECO route: each attempt in an OpenROAD process of its own
# Arguments: the build folder (build/pseq) and the router's thread count.
# flow/eco.tcl leaves eco/pseq_unrouted.odb and eco/route_mode (kept or
# full), or eco/pseq.odb alone when it kept every routed wire. An attempt
# that stops on DRT-1231 names its pins in eco/retry_pins_N.txt, and the
# next attempt takes their cells' wires off too (flow/eco_route.tcl). A
# route into the kept wiring that leaves violations is followed by a route
# of the whole design. Four attempts at most.
set -euo pipefail
build=$1
threads=$2
eco=$build/eco
flow=$(dirname "$0")
if [ ! -f "$eco/route_mode" ]; then
    if [ -f "$eco/pseq.odb" ]; then
        echo "ECO route: nothing to route, the routed wires were kept"
        exit 0
    fi
    echo "ECO route: neither $eco/route_mode nor $eco/pseq.odb" >&2
    exit 1
fi
mode=$(cat "$eco/route_mode")
for attempt in 1 2 3 4; do
    log=$eco/route_$attempt.log
    echo "ECO route attempt $attempt ($mode), log in $log"
    rc=0
    PSEQ_BUILD=$build PSEQ_ECO_INPUT=$eco/pseq_unrouted.odb PSEQ_ECO_MODE=$mode \
        PSEQ_ECO_ATTEMPT=$attempt \
        openroad -no_init -threads "$threads" -exit "$flow/eco_route.tcl" > "$log" 2>&1 || rc=$?
    if [ "$rc" -eq 0 ] && [ -f "$eco/pseq.odb" ]; then
        grep 'Detailed route violations' "$log"
        exit 0
    fi
    tail -5 "$log"
    if [ -f "$eco/retry_pins_$attempt.txt" ]; then
        continue
    fi
    if [ "$mode" = kept ] && grep -q 'violations left after the kept route' "$log"; then
        mode=full
        continue
    fi
    echo "ECO route attempt $attempt failed (exit $rc)" >&2
    exit 1
done
echo "ECO route: no routed database after four attempts" >&2
exit 1

#!/bin/sh
# Rev B's detailed route in passes (flow/eco_route.tcl), each pass in an OpenROAD session of its own, until a
# pass ends the route. Usage: eco_route.sh THREADS, with the RDS_ECO_* settings in the environment. A stop
# (TERM or INT) ends the running pass too.
threads=$1
child=
trap 'if [ -n "$child" ]; then kill $child 2>/dev/null; fi; exit 1' TERM INT
pass=1
while :; do
    RDS_ECO_PASS=$pass openroad -no_init -threads "$threads" -exit "$(dirname "$0")/eco_route.tcl" &
    child=$!
    wait $child || exit 1
    child=
    next=$((pass + 1))
    if [ ! -e "$RDS_ECO_REPORTS/eco_route_pass${next}_nets.txt" ]; then
        break
    fi
    pass=$next
done

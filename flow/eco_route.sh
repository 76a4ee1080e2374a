#!/bin/sh
# Rev B's detailed route (flow/eco_route.tcl) as a series of OpenROAD sessions, one step each (route, check,
# end), each naming the next in PREFIX_next.txt, until one writes "done". Usage: eco_route.sh THREADS, with the
# RDS_ECO_* settings in the environment. With RDS_ECO_INPUT_OPTIONAL=1 a missing RDS_ECO_INPUT means that there
# is nothing to route, and the script ends at once. A stop (TERM or INT) ends the running session too.
threads=$1
prefix=${RDS_ECO_PREFIX:-eco_route}
next_file=$RDS_ECO_REPORTS/${prefix}_next.txt
if [ "$RDS_ECO_INPUT_OPTIONAL" = 1 ] && [ ! -e "$RDS_ECO_INPUT" ]; then
    echo "eco_route.sh: no $RDS_ECO_INPUT, nothing to route"
    exit 0
fi
child=
trap 'if [ -n "$child" ]; then kill $child 2>/dev/null; fi; exit 1' TERM INT
rm -f "$next_file"
step=route
pass=1
while :; do
    RDS_ECO_PASS=$pass RDS_ECO_STEP=$step openroad -no_init -threads "$threads" -exit "$(dirname "$0")/eco_route.tcl" &
    child=$!
    wait $child || exit 1
    child=
    if [ ! -e "$next_file" ]; then
        echo "eco_route.sh: the $step session of pass $pass named no next step"
        exit 1
    fi
    read step pass < "$next_file"
    rm -f "$next_file"
    if [ "$step" = done ]; then
        break
    fi
done

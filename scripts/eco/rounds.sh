#!/usr/bin/env bash
# The release's ECO rounds on the change, listing each pin on which their router stops without access point
# The rounds' router rips up neighbours of its new repeaters and delay cells, and stopped with DRT-1231 on an
# unchanged net whose pin had kept the release's wiring and no access point of the change's router (the clean run
# after r14). A pin not yet routed afresh goes to build/nara_occ_eco/eco_rounds_pins.txt; mk/eco.mk then joins
# it to the list of the change's routing stage, build/nara_occ_eco/eco_reroute_pins.txt, routes the change again
# with that net routed afresh and runs the rounds again.
set -u
rounds=$1
build=build/nara_occ_eco
for round in $(seq 1 "$rounds"); do
    if ! ECO_ROUNDS=$rounds ECO_ROUND=$round ${OPENROAD:-openroad -no_init -exit} flow/eco.tcl; then
        log=$(ls -t $build/logs/5_2_eco*_apply.log 2>/dev/null | head -n 1)
        pin=""
        [ -n "$log" ] && pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | tail -n 1)
        if [ -n "$pin" ]; then
            if grep -qxF "$pin" $build/eco_reroute_pins.txt; then
                echo "rounds: round $round stopped again on $pin, whose net was routed afresh"
            else
                echo "$pin" >>$build/eco_rounds_pins.txt
                echo "rounds: round $round stopped on a pin without access point, $pin; listed for the change's routing"
            fi
        fi
        exit 1
    fi
done

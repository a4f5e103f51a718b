#!/usr/bin/env bash
# Route the change on the released top, holding each unchanged net on which the router stopped
# The detailed router rips up neighbours of the change's new wires and stops with DRT-1231 when one of them has a
# pin without an access point (an unchanged scan net beside two held clock leaves, in the clean run after r14).
# Each such stop lists the pin in build/nara_occ_eco/eco_unreachable_pins.txt, and flow/nara_occ_eco/patch.tcl,
# run again from the start database, keeps that pin's net as held wiring. A stop of any other kind, or more than
# five tries, fails the stage.
# The list is kept for the next run of the stage while the start database and the patch are the same, since
# each try then stops where it stopped before.
set -u
build=build/nara_occ_eco
pins=$build/eco_unreachable_pins.txt
inputs="inputs $(cat "$ECO_START" flow/nara_occ_eco/patch.tcl $build/eco_patch.edits $build/eco_reroute_pins.txt \
    "$(dirname "$ECO_START")/scan_chains.tsv" | sha256sum | cut -d' ' -f1)"
if [ ! -f "$pins" ] || [ "$(head -n 1 "$pins")" != "$inputs" ]; then
    echo "$inputs" >"$pins"
elif [ "$(wc -l <"$pins")" -gt 1 ]; then
    echo "route: $(($(wc -l <"$pins") - 1)) pins listed by an earlier run on the same inputs"
fi
for attempt in 1 2 3 4 5 6; do
    log=$build/logs/route_try$attempt.log
    if ${OPENROAD:-openroad -no_init -exit} flow/nara_occ_eco/patch.tcl >"$log" 2>&1; then
        cat "$log"
        echo "route: try $attempt routed, $(($(wc -l <"$pins") - 1)) nets held for pins without access point"
        exit 0
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | tail -n 1)
    if [ -z "$pin" ] || [ "$attempt" -eq 6 ]; then
        tail -n 40 "$log"
        echo "route: try $attempt failed, see $log"
        exit 1
    fi
    if grep -qxF "$pin" "$pins"; then
        tail -n 40 "$log"
        echo "route: try $attempt stopped again on $pin, which was held"
        exit 1
    fi
    echo "$pin" >>"$pins"
    echo "route: try $attempt stopped on a pin without access point, $pin; its net is held in the next try"
done

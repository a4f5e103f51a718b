#!/bin/sh
# Flat timing across both levels: the top's routed netlist with every tile copy and each level's parasitics,
# setup at SS and hold at FF, in every mode. The netlists and parasitics are those that each level's sign-off
# run wrote from its routed database (TILE_OUT, TOP_OUT). EXTRA names a Tcl file sourced after the constraints.

set -u
top_level=${TOP_LEVEL:-nara_occ}
work=build/checks/flat_timing/$top_level
tile=${TILE_OUT:-build/signoff/occ_tile}
top=${TOP_OUT:-build/signoff/$top_level}
verdict=FLAT_TIMING
[ $top_level = nara_occ ] || verdict="FLAT_TIMING $top_level"

fail() {
    echo "flat_timing: $*"
    echo "$verdict FAIL"
    exit 1
}

for tool in sta python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done

# Take the top module and each mode's constraints from the level's design file and sign-off configuration
top_module=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$top_level.json) \
    || fail "cannot read the top module of designs/$top_level.json"
modes=$(python3 -c '
import sys
import tomllib
for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]:
    print(mode["name"] + ":" + ",".join(mode["sdc"]))
' signoff/$top_level.toml) || fail "cannot read the modes of signoff/$top_level.toml"
[ -n "$modes" ] || fail "no modes in signoff/$top_level.toml"
sdcs=$(echo "$modes" | sed 's/^[^:]*://' | tr ',' ' ')
for file in $tile/layout/final.v $tile/parasitics/SS.spef $tile/parasitics/FF.spef \
            $top/layout/final.v $top/parasitics/SS.spef $top/parasitics/FF.spef $sdcs; do
    [ -f $file ] || fail "missing $file"
done
[ -z "${EXTRA:-}" ] || [ -f "$EXTRA" ] || fail "missing $EXTRA"

rm -rf $work
mkdir -p $work
failures=0
runs=0
for entry in $modes; do
    mode=${entry%%:*}
    sdc=$(echo ${entry#*:} | tr ',' ' ')
    for corner in SS FF; do
        runs=$((runs + 1))
        log=$work/$mode.$corner.log
        WORK=$work MODE=$mode CORNER=$corner SDC="$sdc" EXTRA=${EXTRA:-} TOP_MODULE=$top_module \
            TILE_NETLIST=$tile/layout/final.v TILE_SPEF=$tile/parasitics/$corner.spef \
            TOP_NETLIST=$top/layout/final.v TOP_SPEF=$top/parasitics/$corner.spef \
            timeout 900 sta -threads 4 -no_init -exit scripts/checks/flat_timing.tcl > $log 2>&1
        status=$?
        grep "^flat_timing:" $log
        if [ $status -ne 0 ] || ! grep -qx "FLAT_TIMING PASS" $log; then
            grep -q "^flat_timing: $mode $corner" $log || echo "flat_timing: $mode $corner did not finish (status $status), see $log"
            failures=$((failures + 1))
        fi
    done
done
[ $failures -eq 0 ] || fail "$failures of $runs mode and corner runs failed, reports in $work"
echo "$verdict PASS"

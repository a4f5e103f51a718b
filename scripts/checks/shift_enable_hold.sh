#!/bin/sh
# Hold from scan_en at every ring_clk scan flop and clock gate in the shift mode, at SS and FF, flat through both
# levels, from the netlists and parasitics of each level's sign-off run. SHIFT_SDC names other shift constraints.

set -u
top_level=${TOP_LEVEL:-nara_occ}
work=build/checks/shift_enable_hold/$top_level
tile=${TILE_OUT:-build/signoff/occ_tile}
top=${TOP_OUT:-build/signoff/$top_level}
sdc=${SHIFT_SDC:-constraints/nara_occ.shift.sdc}
verdict=SHIFT_ENABLE_HOLD
[ $top_level = nara_occ ] || verdict="SHIFT_ENABLE_HOLD $top_level"

fail() {
    echo "shift_enable_hold: $*"
    echo "$verdict FAIL"
    exit 1
}

# Check the tools and inputs
command -v sta >/dev/null || fail "sta not found"
top_module=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$top_level.json) \
    || fail "cannot read the top module of designs/$top_level.json"
for file in $tile/layout/final.v $tile/parasitics/SS.spef $tile/parasitics/FF.spef \
            $top/layout/final.v $top/parasitics/SS.spef $top/parasitics/FF.spef $sdc; do
    [ -f $file ] || fail "missing $file"
done

# Time each corner in a session of its own
rm -rf $work
mkdir -p $work
failures=0
for corner in SS FF; do
    log=$work/$corner.log
    echo "shift_enable_hold: $top_level $corner, log $log"
    CORNER=$corner SDC=$sdc TOP_MODULE=$top_module \
        TILE_NETLIST=$tile/layout/final.v TILE_SPEF=$tile/parasitics/$corner.spef \
        TOP_NETLIST=$top/layout/final.v TOP_SPEF=$top/parasitics/$corner.spef \
        timeout 900 sta -threads 4 -no_init -exit scripts/checks/shift_enable_hold.tcl > $log 2>&1
    status=$?
    grep "^shift_enable_hold: $corner" $log
    if [ $status -ne 0 ] || ! grep -qx "SHIFT_ENABLE_HOLD PASS" $log; then
        grep -q "^shift_enable_hold: $corner:" $log || echo "shift_enable_hold: $corner did not finish (status $status), see $log"
        failures=$((failures + 1))
    fi
done
[ $failures -eq 0 ] || fail "$failures of 2 corners failed, logs in $work"
echo "$verdict PASS"

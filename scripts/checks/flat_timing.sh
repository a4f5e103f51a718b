#!/bin/sh
# Flat timing across both levels: the top's routed netlist with every tile copy and each level's parasitics,
# setup at SS and hold at FF, in every mode. The netlists and parasitics are those that each level's sign-off
# run wrote from its routed database (TILE_OUT, TOP_OUT). EXTRA names a Tcl file sourced after the constraints.

set -u
work=build/checks/flat_timing
tile=${TILE_OUT:-build/signoff/occ_tile}
top=${TOP_OUT:-build/signoff/nara_occ}

fail() {
    echo "flat_timing: $*"
    echo "FLAT_TIMING FAIL"
    exit 1
}

command -v sta >/dev/null || fail "sta not found"
for file in $tile/layout/final.v $tile/parasitics/SS.spef $tile/parasitics/FF.spef \
            $top/layout/final.v $top/parasitics/SS.spef $top/parasitics/FF.spef \
            constraints/nara_occ.func.sdc constraints/nara_occ.shift.sdc; do
    [ -f $file ] || fail "missing $file"
done
[ -z "${EXTRA:-}" ] || [ -f "$EXTRA" ] || fail "missing $EXTRA"

rm -rf $work
mkdir -p $work
failures=0
for mode in func shift; do
    for corner in SS FF; do
        log=$work/$mode.$corner.log
        WORK=$work MODE=$mode CORNER=$corner EXTRA=${EXTRA:-} \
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
[ $failures -eq 0 ] || fail "$failures of 4 mode and corner runs failed, reports in $work"
echo "FLAT_TIMING PASS"

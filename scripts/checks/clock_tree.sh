#!/bin/sh
# Clock insertion delay and skew through both levels

set -u
max_ps=${1:-595}
skew_ps=${2:-100}
top_level=${TOP_LEVEL:-nara_occ}
verdict=CLOCK_TREE
[ $top_level = nara_occ ] || verdict="CLOCK_TREE $top_level"

fail() {
    echo "clock_tree: $*"
    echo "$verdict FAIL"
    exit 1
}

for tool in openroad sta python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
top_module=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$top_level.json) \
    || fail "cannot read the top module of designs/$top_level.json"

# Pick each level's database with a clock tree, or the stage named by TILE_STAGE or TOP_STAGE, or the
# database named by TILE_DATABASE or TOP_DATABASE
pick_stage() {
    if [ -n "$2" ]; then
        echo $2
    elif [ -f build/$1/6_final.odb ]; then
        echo 6_final
    else
        echo 4_cts
    fi
}
tile_database=${TILE_DATABASE:-build/occ_tile/$(pick_stage occ_tile "${TILE_STAGE:-}").odb}
top_database=${TOP_DATABASE:-build/$top_level/$(pick_stage $top_level "${TOP_STAGE:-}").odb}
for database in $tile_database $top_database; do
    [ -f $database ] || fail "missing $database, no clock tree to judge"
done

# Keep each level's and each top database's results apart
work=build/checks/clock_tree/$top_level/$(basename $top_database .odb)${TOP_ESTIMATE:+_estimated}
echo "clock_tree: $top_level from $top_database, tiles from $tile_database, results in $work"

# Write both netlists, with placement estimates where no extracted parasitics exist
rm -rf $work
mkdir -p $work
for level in occ_tile $top_level; do
    if [ $level = occ_tile ]; then
        database=$tile_database
        module=occ_tile
        tile_liberty=""
    else
        database=$top_database
        module=$top_module
        tile_liberty=build/occ_tile/occ_tile_SS.lib
    fi
    estimate=""
    [ $level = occ_tile ] || estimate=${TOP_ESTIMATE:-}
    LEVEL=$level MODULE=$module DATABASE=$database WORK=$work TILE_LIBERTY=$tile_liberty ESTIMATE=$estimate \
        timeout 600 openroad -no_init -exit -threads 4 scripts/checks/clock_tree_netlist.tcl > $work/write_$level.log 2>&1
    status=$?
    grep "^clock_tree:" $work/write_$level.log
    [ $status -eq 0 ] || fail "cannot write the netlist of $database, see $work/write_$level.log"
done
tile_spef=${tile_database%.odb}.spef
top_spef=${top_database%.odb}.spef
[ -f $tile_spef ] || tile_spef=$work/occ_tile.estimated.spef
[ -f $top_spef ] || top_spef=$work/$top_level.estimated.spef
# TOP_ESTIMATE=1 times the top on placement estimates although extracted wires exist, to compare a placed
# database with a routed one on equal terms
[ -z "${TOP_ESTIMATE:-}" ] || top_spef=$work/$top_level.estimated.spef
for spef in $tile_spef $top_spef; do
    [ -f $spef ] || fail "missing $spef"
done

# Time
WORK=$work MAX_PS=$max_ps SKEW_PS=$skew_ps TOP_MODULE=$top_module TILE_NETLIST=$work/occ_tile.v \
    TOP_NETLIST=$work/$top_level.v TILE_SPEF=$tile_spef TOP_SPEF=$top_spef \
    timeout 600 sta -threads 4 -no_init -exit scripts/checks/clock_tree.tcl > $work/sta.log 2>&1
status=$?
grep "^clock_tree:\|^Error" $work/sta.log
[ $status -eq 0 ] || fail "sta exited with $status, see $work/sta.log"
grep -qx "CLOCK_TREE PASS" $work/sta.log || fail "no pass line in $work/sta.log"
echo "$verdict PASS"

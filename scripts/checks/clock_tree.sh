#!/bin/sh
# Clock insertion delay and skew through both levels

set -u
max_ps=${1:-595}
skew_ps=${2:-100}
work=build/checks/clock_tree

fail() {
    echo "clock_tree: $*"
    echo "CLOCK_TREE FAIL"
    exit 1
}

for tool in openroad sta; do
    command -v $tool >/dev/null || fail "$tool not found"
done

# Pick each level's database with a clock tree, or the stage named by TILE_STAGE or TOP_STAGE
pick_stage() {
    if [ -n "$2" ]; then
        echo $2
    elif [ -f build/$1/6_final.odb ]; then
        echo 6_final
    else
        echo 4_cts
    fi
}
tile_stage=$(pick_stage occ_tile "${TILE_STAGE:-}")
top_stage=$(pick_stage nara_occ "${TOP_STAGE:-}")
for database in build/occ_tile/$tile_stage.odb build/nara_occ/$top_stage.odb; do
    [ -f $database ] || fail "missing $database, no clock tree to judge"
done

# Write both netlists, with placement estimates where no extracted parasitics exist
rm -rf $work
mkdir -p $work
for level in occ_tile nara_occ; do
    stage=$tile_stage
    [ $level = nara_occ ] && stage=$top_stage
    LEVEL=$level STAGE=$stage WORK=$work timeout 600 openroad -no_init -exit -threads 4 \
        scripts/checks/clock_tree_netlist.tcl > $work/write_$level.log 2>&1
    status=$?
    grep "^clock_tree:" $work/write_$level.log
    [ $status -eq 0 ] || fail "cannot write the netlist of build/$level/$stage.odb, see $work/write_$level.log"
done
tile_spef=build/occ_tile/$tile_stage.spef
top_spef=build/nara_occ/$top_stage.spef
[ -f $tile_spef ] || tile_spef=$work/occ_tile.estimated.spef
[ -f $top_spef ] || top_spef=$work/nara_occ.estimated.spef
for spef in $tile_spef $top_spef; do
    [ -f $spef ] || fail "missing $spef"
done

# Time
WORK=$work MAX_PS=$max_ps SKEW_PS=$skew_ps TILE_NETLIST=$work/occ_tile.v TOP_NETLIST=$work/nara_occ.v \
    TILE_SPEF=$tile_spef TOP_SPEF=$top_spef \
    timeout 600 sta -threads 4 -no_init -exit scripts/checks/clock_tree.tcl > $work/sta.log 2>&1
status=$?
grep "^clock_tree:\|^Error" $work/sta.log
[ $status -eq 0 ] || fail "sta exited with $status, see $work/sta.log"
grep -qx "CLOCK_TREE PASS" $work/sta.log || fail "no pass line in $work/sta.log"
echo "CLOCK_TREE PASS"
